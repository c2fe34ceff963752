# Abstract and timing views of the final block, one corner a session

source flow/util.tcl
set corner $::env(CORNER)
read_tech
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(OUT)/6_final.odb
set ::clock_tree_built 1
read_constraints flow/txe.sdc

# Drop the driving cell at the inputs, which write_timing_model would count into every arc
set_input_transition 0 [all_inputs]
read_spef $::env(OUT)/6_final.spef

write_timing_model -library_name txe_$corner $::env(OUT)/txe_$corner.lib
puts "views: wrote $::env(OUT)/txe_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/txe.lef
  puts "views: wrote $::env(OUT)/txe.lef"
}
