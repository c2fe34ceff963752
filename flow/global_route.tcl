# Global routing

source flow/util.tcl
load_design $::env(OUT)/4_cts.odb
set reports $::env(REPORTS)
set ::clock_tree_built 1
read_constraints flow/txe.sdc

# Route signals on M2 to M7 and clocks on M4 to M7. M2 to M4 carry the cell pins, and with a quarter of each
# layer kept back run 34's detailed routing left 24,648 violations on them after two passes while M5 to M7
# were 20%, 38% and 2% used, so the lower layers keep back more. Any overflow left after the congestion
# rounds stops the flow here.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Write the router's congestion map, which only a session with the GUI loaded can give
gui::dump_heatmap Routing $reports/5_1_congestion.csv

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/5_1_grt_paths.txt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/5_1_grt_worst.txt
write_db $::env(OUT)/5_1_grt_route.odb
