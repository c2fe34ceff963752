# Detailed routing

source flow/util.tcl
load_design $::env(OUT)/5_1_grt.odb
set reports $::env(REPORTS)
set ::clock_tree_built 1
read_constraints flow/txe.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Fill every row before routing, so that the router sees the decap cells' metal
# Fill with both flavours, since the placer needs a filler of each cell's threshold voltage beside it
filler_placement [concat $::fill_cells [string map {_75t_R _75t_L} $::fill_cells]]
global_connect
check_placement -verbose

detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $::env(OUT)/5_2_maze.log \
  -or_seed 1 -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)

# The technology LEF of ASAP7 has no antenna rules, so this report stays empty
check_antennas -report_file $reports/5_2_antennas.txt

write_db $::env(OUT)/5_2_route.odb
