# Send engine, functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The flow sets scan_en_free to leave scan_en live, so that repair also covers the shift paths
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Hold scan_en low, so that the scan muxes and the clock gates' test pins are inactive
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the SRAMs, because their Liberty has a typical corner only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# West: work requests, DMA requests and payload
set west_in [get_ports -filter "direction == input" {wqe_* dma_*}]
set west_out [get_ports -filter "direction == output" {wqe_* dma_*}]
set_input_delay {*}$core -max 530 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 530 $west_out
set_output_delay {*}$core -min 0 $west_out

# East: packets
set east_in [get_ports -filter "direction == input" tx_*]
set east_out [get_ports -filter "direction == output" tx_*]
set_input_delay {*}$core -max 590 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 590 $east_out
set_output_delay {*}$core -min 0 $east_out

# East: credit updates
set credit_in [get_ports fc_*]
set_input_delay {*}$core -max 470 $credit_in
set_input_delay {*}$core -min 0 $credit_in

# South: APB
set apb_in [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# South: reset status
set_output_delay {*}$core -max 530 [get_ports rst_active]
set_output_delay {*}$core -min 0 [get_ports rst_active]

# South: scan, chain 15 on pclk and the others on clk
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 530 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 530 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$apb -max 530 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 530 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# South: asynchronous resets, timed by the bound at the end alone
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# Bound the APB request and response crossings, and the reset statuses, to one core period.
# Each side samples the other through a two-stage synchronizer, so only the bound matters and hold is not checked.
# Registers are named rather than clocks, so that paths from the ports, scan_en among them, keep their own budgets.
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
set_max_delay 1176 -ignore_clock_latency -from $core_registers -to $apb_registers
set_false_path -hold -from $core_registers -to $apb_registers
set_max_delay 1176 -ignore_clock_latency -from $apb_registers -to $core_registers
set_false_path -hold -from $apb_registers -to $core_registers

# Bound the asynchronous resets on their way to the first synchronizer stage, and skip their hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
