# Planted hold paths for the threshold-voltage ECO stage

# Require 400 ps from launch to an output port, which no swap in its path can give
set_min_delay 400 -to [get_ports tx_sop]

# Require 400 ps from launch to one register's data pin
set_min_delay 400 -to [get_pins {u_hdr.bth\[18\]$_DFF_P_/D}]
