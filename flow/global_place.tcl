# Global placement

source flow/util.tcl
load_design $::env(OUT)/2_floorplan.odb
set reports $::env(REPORTS)

# Stop on any endpoint or clock that the constraints leave out
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
set report [open $reports/check_setup.txt w]
puts -nonewline $report $setup_log
close $report
if {[string trim $setup_log] ne ""} {
  utl::error FLW 4 "check_setup found problems, see $reports/check_setup.txt"
}

# Route estimates on the signal layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# Drop synthesis buffers and put one buffer at each port
remove_buffers
buffer_ports

# Leave scan_en out of the timing-driven passes, since its tree is built after them
set_false_path -setup -from [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Legalize, since the timing-driven passes leave their last buffers over the macros
detailed_placement

# Build the scan enable tree, which later stages time against the flow's bound
source flow/scan_enable_tree.tcl
estimate_parasitics -placement

# Connect the port buffers and check the supplies
global_connect
check_supplies

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT)/3_1_place_gp.odb
