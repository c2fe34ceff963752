# Planted hold paths for the threshold-voltage ECO stage

# Require 400 ps of hold at an output port, from the same reference as its budget, which no swap in its
# path can give
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -min -400 [get_ports tx_sop]

# Require 400 ps from launch to one register's data pin
set_min_delay 400 -to [get_pins {u_hdr.bth\[18\]$_DFF_P_/D}]
