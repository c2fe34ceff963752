# Final database, parasitics and reports

source flow/util.tcl
source flow/nets.tcl
load_design $::env(OUT)/5_4_vt.odb
set reports $::env(REPORTS)
set ::clock_tree_built 1
read_constraints flow/txe.sdc

global_connect
check_supplies
check_placement -verbose
# Report unrouted nets and go on, so that sign-off judges the layout as it stands
if {![design_is_routed]} {
  utl::warn FLW 5 "the design has unrouted nets"
}

rename_port_nets

# Write the database, the DEF and the netlists ahead of extraction, which drops the router's patches
write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)/6_final.v
write_verilog -include_pwr_gnd $::env(OUT)/6_final_pg.v

# Extract and time both corners on the extracted parasitics
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/6_final.spef
}

report_worst_slack -max -digits 1 > $reports/6_final_timing.txt
report_tns -digits 1 >> $reports/6_final_timing.txt
report_worst_slack -min -digits 1 >> $reports/6_final_timing.txt
report_clock_skew -digits 1 >> $reports/6_final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/6_final_worst.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $reports/6_final_worst.txt
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
