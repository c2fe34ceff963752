# Constraints of one mode with every value resolved

source flow/util.tcl
set mode $::env(MODE)
read_tech
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty $lib
}
read_db $::env(OUT)/6_final.odb
read_spef $::env(OUT)/6_final.spef

# Resolve the budgets at the slow corner, where the specification states them. write_sdc names the register
# that the sign-off helper picks as nearest the mean clock arrival, and writes out every list and number.
set ::clock_tree_built 1
read_constraints constraints/txe_$mode.sdc
set sdc $::env(HANDOFF)/txe_$mode.sdc
write_sdc -no_timestamp $sdc
puts "handoff_sdc: wrote $sdc"
