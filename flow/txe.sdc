# Flow constraints

# Read the functional constraints with scan_en left free, so that repair also covers the shift paths
set scan_en_free 1
source constraints/txe_func.sdc

# Skip setup from scan_en, which the shift mode times at 10 ns against a 4 ns budget.
# Repair would otherwise build its tree for the functional period.
set_false_path -setup -from [get_ports scan_en]

# Skip scan_en into the pclk registers, which only the shift mode times, with both clocks at 10 ns
set_false_path -from [get_ports scan_en] -to [all_registers -clock pclk]
