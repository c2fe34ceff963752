# Functional ECO 1 on the released final database

source flow/util.tcl
source flow/nets.tcl
package require json
set step_start [clock seconds]
set eco $::env(ECO1)
load_design $eco/2_netlist.odb
set block [ord::get_db_block]
set reports $eco/reports
file mkdir $reports
set ::clock_tree_built 1
read_constraints flow/txe.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# Keep every count and time for the stage's record, written as it goes
set record_file $reports/eco1.txt
file delete $record_file
proc note {line} {
  global record_file
  puts "eco1: $line"
  set file [open $record_file a]
  puts $file $line
  close $file
}
proc step_done {step} {
  global step_start
  note [format "step %-22s %6d s" $step [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}
proc note_slack {stage} {
  foreach corner {slow fast} {
    note [format "slack %-6s %-4s setup %7.1f ps, hold %7.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# Read what the netlist edit changed
set file [open $eco/netlist_changes.json]
set changes [json::json2dict [read $file]]
close $file
set added {}
foreach cell [dict get $changes cells_added] {
  set name [dict get $cell name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9 "the netlist edit lists $name, which the database does not hold"
  }
  lappend added $inst
}
note "cells added by the netlist edit [llength $added], removed [llength [dict get $changes cells_removed]]"

# Time both corners on the released parasitics, with the new and changed nets estimated from placement
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
step_done "load and unfill"
note_slack before


# Legalize the new cells with every released cell held where it is
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "detailed_placement"

# Repair the slew and capacitance that the change breaks, setup, and hold under the released block's floor of 6 ps, with the delay
# cells freed as in the clock tree stage. Paths that already meet both are left alone.
set snapshot [dict create]
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [[$inst getMaster] getName]
}
# The swept buffer tree of the access start leaves one new net with 99 loads
repair_design
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -setup -setup_margin 0 -max_passes 5 -skip_buffer_removal
repair_timing -hold -hold_margin 6 -max_buffer_percent 1
note_slack repair
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
note "cells added or resized by repair [llength $repaired]"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $repaired $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "repair"

# Destroy the wires of every net on a new, moved or resized cell, and of every net that the edit rewired
set touched [dict create]
foreach name [concat [dict get $changes nets_changed] [dict get $changes nets_created]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst [concat $added $repaired] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "nets touched [dict size $touched], wires destroyed $destroyed"

# Fill the rows again before routing, so that the router sees the decap cells' metal
filler_placement [concat $::fill_cells [string map {_75t_R _75t_L} $::fill_cells]]
global_connect
check_placement -verbose
step_done "fill"

# Route the touched nets with every other routed net held as a special net, whose wires the router takes as
# fixed shapes. Clear the held pins' access points and keep a copy of each held wire, since the router's
# write-back would follow freed access points for them and destroys the wires of nets that it did not route
# (runs/19_eco_route_crash.rst).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    $net clearGuides
    lappend held $net
  }
}
note "nets held as fixed during routing [llength $held]"

# Global routing of the nets left ordinary, which are the touched ones. Incremental global routing on this
# database rerouted no net at all (GRT-0009: rerouting 0 nets, even for a net whose pins were connected again
# in the session), and the detailed router leaves a net without guides unrouted. Global routing skips special
# nets, so a whole run routes only these, in seconds.
dict for {name net} $touched {
  $net clearGuides
}
global_route -allow_congestion -congestion_report_file $reports/eco1_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 && [llength [$net getGuides]] == 0} {
    utl::error FLW 11 "global routing left [$net getName] without guides"
  }
}
step_done "global_route"
set copies {}
foreach net $held {
  foreach term [$net getITerms] {
    $term clearPrefAccessPoints
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  lappend copies $copy
}
detailed_route -output_drc $reports/eco1_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
set lost 0
foreach net $held copy $copies {
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost} {
  utl::error FLW 7 "$lost held nets lost their wires in routing"
}
set unrouted 0
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
    set pins {}
    foreach term [$net getITerms] {
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    note "left without wires: $name, pins [join $pins { }]"
  }
}
note "nets rerouted [expr {[dict size $touched] - $unrouted}], left without wires $unrouted"
note "router markers [detailed_route_num_drvs]"
if {$unrouted || [detailed_route_num_drvs]} {
  write_db $eco/eco1_failed.odb
  note "wrote the failed database to $eco/eco1_failed.odb"
  utl::error FLW 10 "the ECO left $unrouted nets unrouted and [detailed_route_num_drvs] router markers"
}
step_done "detailed_route"

# Write the database, the DEF and the netlists ahead of extraction, which drops the router's patches
global_connect
check_supplies
rename_port_nets
write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco/6_final.v
write_verilog -include_pwr_gnd $eco/6_final_pg.v
step_done "write"

# Extract and time both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/6_final.spef
}
step_done "extract"
note_slack after
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/eco1_worst.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $reports/eco1_worst.txt
report_design_area
