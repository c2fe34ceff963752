# Timing model of the final block at one corner

source flow/util.tcl
set corner $::env(CORNER)
array set suffix {slow ss typical tt fast ff}
read_tech
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(OUT)/6_final.odb
read_spef $::env(OUT)/6_final.spef

# Take the resolved functional constraints without drivers, port delays or case analysis.
# write_timing_model would count a driver on the clock pin into every arc, and scan_en stays free so that
# the model carries the scan arcs as well.
set handoff $::env(HANDOFF)
set source [open $handoff/txe_func.sdc]
set kept {}
foreach line [split [read $source] \n] {
  if {![regexp {^(set_driving_cell|set_case_analysis|set_input_delay|set_output_delay)\M} $line]} {
    lappend kept $line
  }
}
close $source
set model_sdc $handoff/work/txe_model_$suffix($corner).sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target
read_constraints $model_sdc

# Write the model
set lib $handoff/txe_$suffix($corner).lib
write_timing_model -library_name txe_$suffix($corner) $lib
puts "views: wrote $lib"
