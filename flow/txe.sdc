# Flow constraints

# Read the functional constraints with scan_en left free, so that repair also covers the shift paths
set scan_en_free 1
source constraints/txe_func.sdc

# Bound scan_en at 2 ns, well inside the shift mode's budget, rather than at the functional period. It is
# static in the functional mode, which holds it by case analysis, and the shift mode times it at 10 ns
# against its 4 ns input delay.
set_max_delay 2000 -from [get_ports scan_en]

# Skip scan_en into the pclk registers, which only the shift mode times, with both clocks at 10 ns
set_false_path -from [get_ports scan_en] -to [all_registers -clock pclk]
