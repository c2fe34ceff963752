# Parasitics of the routed database

source flow/util.tcl
source flow/nets.tcl
read_db $::env(OUT)/5_2_route.odb
rename_port_nets

# Extract in a session of its own, because extraction drops the router's patches from the database
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)/5_2_route.spef
