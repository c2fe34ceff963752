# Repair on global-route parasitics

source flow/util.tcl
load_design $::env(OUT)/5_1_grt_route.odb

# Keep a site free on each side of every cell in legalization, so that the router can reach the M2 pins
# of neighbouring cells (most detailed-route violations were M2 end-of-line keep-outs between abutted cells)
set_placement_padding -global -left 1 -right 1

set reports $::env(REPORTS)
set ::clock_tree_built 1
read_constraints flow/txe.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair slew and capacitance on the routed wire lengths, then setup, then hold with the delay cells freed as
# in the clock tree stage, and route the changed nets again. In run 12 the extracted block was 30 ps slower
# than the global route after its repair (-0.3 to -30.2 ps at SS), and 94 pins were over the slew limit on
# nets that the placement estimate had passed, so setup is repaired here with a margin of 40 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
# Repair hold to 22 ps, and to 16 ps more at the SRAMs, whose clock pins get 26 ps of hold uncertainty in place
# of the clock's 10 ps. The routed clock branches come out faster than estimated, and not by the same amount on
# each branch. Run 15's routed block read hold up to 13.9 ps worse than its global route at FF, and run 23's
# 24 ps worse on the SRAM write data from the slot registers. The routed block must keep 6 ps of hold at FF,
# and the threshold-voltage ECO can give only a few picoseconds more. A margin of 34 ps on every endpoint
# would have repaired 12,415 endpoints of run 24's global route, against 5,369 at 22 ps.
set sram_clocks [get_pins -hierarchical {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set_clock_uncertainty -hold 26 $sram_clocks
repair_timing -hold -hold_margin 22 -max_buffer_percent 10
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Repair setup and hold once more, on the legalized placement and its new routes. Legalizing the first
# round's hold buffers moved their neighbours, and in a trial build the routes that followed left setup at
# -5.3 ps and hold at 8.2 ps, where a second round left 13.0 ps and 17.9 ps (both rounds at 18 ps of hold).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 22 -max_buffer_percent 10
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair2.rpt
unset_clock_uncertainty -hold $sram_clocks
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_1_grt_timing.txt
report_tns -digits 1 >> $reports/5_1_grt_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/5_1_grt_worst.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $reports/5_1_grt_worst.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

global_connect
check_supplies
write_db $::env(OUT)/5_1_grt.odb
