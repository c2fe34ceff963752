# Send engine, scan shift mode

# Core clock at the tester rate
create_clock -name clk -period 10000 [get_ports clk]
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

# Leave scan_en free, so that its 4 ns budget is timed to the scan flops and the clock gates' test pins.
# The functional paths are then timed at the tester rate too, which the functional mode already covers at 1176 ps.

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

# Core clock ports, with scan chains 0 to 14
set core_in [get_ports -filter "direction == input" {wqe_* dma_* tx_* fc_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                                    scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports -filter "direction == output" {wqe_* dma_* tx_* rst_active scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                                      scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                                      scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# APB clock ports, with scan chain 15
set apb_in [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot* scan_in[15]}]
set apb_out [get_ports {prdata* pready pslverr scan_out[15]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Asynchronous resets, timed by the bound at the end alone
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
