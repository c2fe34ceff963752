# Timing ECO on the routed database

source flow/util.tcl
source flow/nets.tcl
set step_start [clock seconds]
load_design $::env(OUT)/5_2_route.odb
set reports $::env(REPORTS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints flow/txe.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
rename_port_nets

# Keep every count and time for the stage's record, written as it goes so that a stopped run keeps its lines
set record_file $reports/5_3_eco.txt
file delete $record_file
proc note {line} {
  global record_file
  puts "eco: $line"
  set file [open $record_file a]
  puts $file $line
  close $file
}

proc step_done {step} {
  global step_start
  note [format "step %-22s %6d s" $step [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}

proc fanout_violations {} {
  utl::redirectStringBegin
  report_check_types -max_fanout -violators
  return [regexp -all {VIOLATED} [utl::redirectStringEnd]]
}

proc note_slack {stage} {
  foreach corner {slow fast} {
    note [format "slack %-6s %-4s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps, tns %9.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  note [format "electrical %-6s slew %d, capacitance %d, fanout %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [fanout_violations]]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

# Take the fillers out, so that the new cells find room
remove_fillers
step_done "load and unfill"

# Estimate the nets that the repairs change from placement, and read the extracted parasitics over every
# other net. Estimates from global routing would be worse, since the guides that it loads from a routed
# database miss many pins (EST-0026).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_parasitic_annotation
step_done "parasitics"
note_slack before

# Note each cell's master and each net's pins, to find what the repairs touch
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}
step_done "snapshot"

global_route -start_incremental

# Repair slew, capacitance and fanout to the Liberty limits, with a small margin
repair_design -slew_margin 10 -cap_margin 10
step_done "repair_design"

# Split each net that still breaks the slew limit on its extracted wires, which repair_design's own
# estimate finds short enough. A buffer halfway to the late loads drives them.
utl::redirectStringBegin
report_check_types -max_slew -violators
set report [utl::redirectStringEnd]
set late [dict create]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getIoType] eq "INPUT"} {
    dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
set split 0
dict for {name loads} $late {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set load_x 0.0
  set load_y 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set load_x [expr {$load_x + $pin_x / double([llength $loads])}]
    set load_y [expr {$load_y + $pin_y / double([llength $loads])}]
  }
  set master [[$driver getInst] getMaster]
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    # Give the late loads of a constant net a tie cell of their own, since a buffer would only move the slew
    # to its own input
    set tie [odb::dbInst_create $block $master eco_tie_$split]
    $tie setLocation [expr {int($load_x)}] [expr {int($load_y)}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block eco_tie_net_$split]
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    foreach pin $loads {
      set term [sta::sta_to_db_pin $pin]
      $term disconnect
      $term connect $tie_net
    }
  } else {
    insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {($x + $load_x) / 2 / $dbu}] [expr {($y + $load_y) / 2 / $dbu}]] \
      -buffer_name eco_slew -net_name eco_slew
  }
  incr split
}
note "nets split for slew $split"

# Repair setup in up to three rounds, because one round can stop a few picoseconds short where the next
# one closes. Skip buffer removal, which merges two nets, since global routing cannot merge the guides
# that it loads from a routed database (GRT-0703).
for {set round 1} {$round <= 3 && [sta::worst_slack -corner slow -max] < 0} {incr round} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -skip_buffer_removal
  step_done "repair_timing -setup $round"
}

# Repair hold with the delay cells freed as in the clock tree stage
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
step_done "repair_timing -hold"

# Repair the slew that the new buffers and sizes left
repair_design -slew_margin 10 -cap_margin 10
step_done "repair_design again"
note_slack repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical.txt

# Sort the cells into added, resized and swapped. A swap to the other threshold voltage keeps the cell's
# outline and pins, so that cell stays where it is and its nets keep their wires.
set changed [dict create]
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    incr added
  } elseif {[dict get $masters $name] eq $master} {
    continue
  } elseif {[string map {_75t_L _75t_R} [dict get $masters $name]] eq [string map {_75t_L _75t_R} $master]} {
    incr swapped
  } else {
    dict set changed $name $inst
    incr resized
  }
}
set removed 0
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note "cells added $added, resized $resized, swapped to the other threshold voltage $swapped, removed $removed"

# Legalize the new and resized cells with every other cell held where it is
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Destroy the wires of every net whose pins changed or belong to a changed cell
set touched [dict create]
dict for {name inst} $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# Stop short of a full reroute, which would take hours on this block
if {[dict size $touched] > [llength [$block getNets]] / 10} {
  utl::error FLW 6 "the ECO touches [dict size $touched] of [llength [$block getNets]] nets"
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "nets touched [dict size $touched], wires destroyed $destroyed"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_eco_congestion.rpt
step_done "global_route"

# Fill the rows again before routing, so that the router sees the decap cells' metal
filler_placement [concat $::fill_cells [string map {_75t_R _75t_L} $::fill_cells]]
global_connect
check_placement -verbose
step_done "fill"

# Route the changed nets with every other net held as a special net, whose wires the router takes as fixed
# shapes. Left as ordinary nets, they made the router's first pass grow past 12 GB within four minutes on
# this block. Drop the held nets' guides, which the router would check (DRT-0218) and nothing reads later.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    $net clearGuides
    lappend held $net
  }
}
note "nets held as fixed during routing [llength $held]"

# Clear the access points of every held pin. The router skips pins on special nets when it recomputes pin
# access, and without this its write-back follows the stale access points that it read for them from the
# database and crashes in setAccessPoint with signal 11.
foreach net $held {
  foreach term [$net getITerms] {
    $term clearPrefAccessPoints
  }
}

# Copy every held wire, because the router's write-back destroys the wires of all the nets that it did not
# route, special nets included
set copies {}
foreach net $held {
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  lappend copies $copy
}

detailed_route -output_drc $reports/5_3_eco_drc.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)

# Put the held wires back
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
  if {[$block findNet $name] ne "NULL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note "nets rerouted [expr {[dict size $touched] - $unrouted}], left without wires $unrouted"
note "router markers [detailed_route_num_drvs]"
step_done "detailed_route"

global_connect
check_supplies
write_db $::env(OUT)/5_3_eco.odb
step_done "write"

# Extract the patched database and time both corners on it
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/5_3_eco.spef
}
step_done "extract"
note_slack after

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/5_3_eco_worst.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $reports/5_3_eco_worst.txt
report_design_area
