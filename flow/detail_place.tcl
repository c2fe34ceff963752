# Detailed placement and reports

source flow/util.tcl
load_design $::env(OUT)/3_2_place_resized.odb

# Keep a site free on each side of every cell in legalization, so that the router can reach the M2 pins
# of neighbouring cells (most detailed-route violations were M2 end-of-line keep-outs between abutted cells)
set_placement_padding -global -left 1 -right 1

set reports $::env(REPORTS)

detailed_placement
# Leave out optimize_mirroring, which gives a different result from identical inputs (flow/cts.tcl)
check_placement -verbose
puts "place: check_placement is clean"
estimate_parasitics -placement

# Timing at the slow corner, with the SDC's derates and uncertainty
report_worst_slack -max -digits 1 > $reports/3_place_timing.txt
report_tns -digits 1 >> $reports/3_place_timing.txt
report_worst_slack -min -digits 1 >> $reports/3_place_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end \
  -digits 1 > $reports/3_place_worst.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Connect the new buffers to the supplies
global_connect
check_supplies

write_db $::env(OUT)/3_place.odb
