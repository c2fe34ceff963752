# Resizing and timing repair

source flow/util.tcl
load_design $::env(OUT)/3_1_place_gp.odb

# Keep a site free on each side of every cell in legalization, so that the router can reach the M2 pins
# of neighbouring cells (most detailed-route violations were M2 end-of-line keep-outs between abutted cells)
set_placement_padding -global -left 1 -right 1

# Give every load of a constant its own tie cell beside it. Synthesis maps each constant to one cell
# (hilomap -singleton), and in run 12 one TIELOx1 drove 69 pins across the die at a slew of 1.91 ns.
foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1 $port
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup at the slow corner
repair_design -slew_margin 20 -cap_margin 20
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
legalize
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Connect the new buffers to the supplies
global_connect
check_supplies

write_db $::env(OUT)/3_2_place_resized.odb
