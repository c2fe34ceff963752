# Functional ECO 1 on the released final database

source flow/util.tcl
source flow/nets.tcl
package require json
set step_start [clock seconds]
set eco $::env(ECO1)
# Routing runs in rounds of one session each (ECO1_ROUND, from eco/eco1.mk): round 1 edits, places, repairs
# and routes; a later round loads the last round's database and routes again with the nets of its router
# markers released. A second detailed_route in one session stopped with DRT-0053 (updateGCWorker cannot
# find frNet in DRWorker).
set round [expr {[info exists ::env(ECO1_ROUND)] ? $::env(ECO1_ROUND) : 1}]
set check_session [expr {[info exists ::env(ECO1_CHECK)] && $round > 1}]
set last_round 5
if {$round == 1} {
  load_design $eco/2_netlist.odb
} else {
  load_design $eco/4_route.odb
}
set block [ord::get_db_block]
set reports $eco/reports
file mkdir $reports
set ::clock_tree_built 1
read_constraints flow/txe.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# Keep every count and time for the stage's record, written as it goes
set record_file $reports/eco1.txt
if {$round == 1} {
  file delete $record_file
}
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
# Pins over the slew or capacitance limit at either corner, with their report
proc electrical_violations {file} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set report [utl::redirectStringEnd]
  set out [open $file w]
  puts $out $report
  close $out
  return [regexp -all -line {\(VIOLATED\)$} $report]
}
proc note_slack {stage} {
  foreach corner {slow fast} {
    note [format "slack %-6s %-4s setup %7.1f ps, hold %7.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

if {$round == 1} {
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

  # Every cell's master, place and orientation, fill too, to find later what the ECO placed, moved or resized
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Time both corners on the released parasitics, with the new and changed nets estimated from placement. The
  # released parasitics of a net that the edit rewired miss its new pins, so they are left out of the copy that
  # is read. (Connecting one pin of each such net again, for the resizer to drop them, stopped repair_design
  # with EST-0104, inconsistent parasitics state.)
  remove_fillers
  estimate_parasitics -placement
  exec python3 flow/eco1_spef.py $::env(ECO1_SPEF) $eco/netlist_changes.json $eco/eco1_released.spef >@ stdout
  foreach corner {slow fast} {
    read_spef -corner $corner $eco/eco1_released.spef
  }
  file delete $eco/eco1_released.spef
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
  note "pins over the slew or capacitance limit after repair [electrical_violations $reports/eco1_electrical_repair.txt]"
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
  # Fill the rows again before routing, so that the router sees the decap cells' metal
  filler_placement [concat $::fill_cells [string map {_75t_R _75t_L} $::fill_cells]]
  global_connect
  check_placement -verbose
  step_done "fill"

  # The released routing saw a filler in every free site. Reroute each net whose M1 wires or first vias lie on
  # a cell that the ECO placed, moved or resized, or on a decap that the refill put in a changed gap, since it
  # shorts that cell's pins otherwise (runs/20_eco1.rst). Adding the nets with M2 over the new cells' pins
# gave 99 nets to route and 6 markers left, against 58 and 1 without them.
  set boxes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
      set box [$inst getBBox]
      # A flop has M2 in its pins and obstructions, so an M2 wire or a VIA23 over it counts too; other cells
      # have M1 only. Over every new cell the M2 rule gave 99 nets to route and 6 markers left, against 58 and 1.
      if {![info exists has_m2($master)]} {
        set has_m2($master) 0
        set lib_master [$inst getMaster]
        foreach mterm [$lib_master getMTerms] {
          foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
              if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M2"} {
                set has_m2($master) 1
              }
            }
          }
        }
        foreach geometry [$lib_master getObstructions] {
          if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M2"} {
            set has_m2($master) 1
          }
        }
      }
      lappend boxes "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax], $has_m2($master)\]"
    }
  }
  set file [open $eco/eco1_boxes.json w]
  puts $file "\[[join $boxes {, }]\]"
  close $file
  write_def $eco/eco1_scratch.def
  exec python3 flow/eco1_conflicts.py $eco/eco1_scratch.def $eco/eco1_boxes.json $reports/eco1_conflicts.txt >@ stdout
  file delete $eco/eco1_scratch.def
  set file [open $reports/eco1_conflicts.txt]
  set conflicts [split [string trim [read $file]] "\n"]
  close $file
  set more 0
  foreach name $conflicts {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 12 "the conflict list names $name, which the database does not hold"
    }
    if {![dict exists $touched $name]} {
      dict set touched $name $net
      incr more
    }
  }
  note "cells placed, moved or resized [llength $boxes], nets with M1 shapes on them [llength $conflicts], $more of them not touched otherwise"

  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    $net clearGuides
  }
  note "nets touched [dict size $touched], wires destroyed $destroyed"
  step_done "conflicts"
} else {
  # A check session runs the router's own checker on the last round's routing: the router keeps no corner
  # spacing to the special wires of held nets (7 M2 markers of sign-off's routing check in ECO run 12). The
  # nets of each marker that a touched net is in, and of the router's last markers, are written for the
  # round's routing session, which releases them: it destroys their wires and routes them with the touched
  # ones. The checker runs in a session of its own, since the router then kept its state and routed every
  # net of the block again (29.7 GB at a fifth of its first pass, stopped).
  set touched [dict create]
  set file [open $eco/eco1_touched_all.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set touched $name [$block findNet $name]
  }
  close $file
  if {$check_session} {
    set file [open $eco/eco1_windows.json]
    set text [string map {"\[" " " "\]" " " "," " "} [read $file]]
    close $file
    lassign {1e12 1e12 -1e12 -1e12} x1 y1 x2 y2
    foreach {a b c d} $text {
      set x1 [expr {min($x1, $a)}]
      set y1 [expr {min($y1, $b)}]
      set x2 [expr {max($x2, $c)}]
      set y2 [expr {max($y2, $d)}]
    }
    set die [$block getDieArea]
    set box [list [expr {max(int($x1), [$die xMin])}] [expr {max(int($y1), [$die yMin])}] \
      [expr {min(int($x2), [$die xMax])}] [expr {min(int($y2), [$die yMax])}]]
    drt::check_drc -box $box -output_file $reports/eco1_check_$round.rpt
    set file [open $reports/eco1_check_$round.rpt]
    set report [read $file]
    close $file
    set markers 0
    set names {}
    foreach {match srcs} [regexp -all -inline {srcs: ([^\n]*)} $report] {
      set nets {}
      foreach item [regexp -all -inline {net:\S+} $srcs] {
        lappend nets [string range $item 4 end]
      }
      set ours 0
      foreach name $nets {
        if {[dict exists $touched $name]} {
          set ours 1
        }
      }
      if {$ours} {
        incr markers
        lappend names {*}$nets
      }
    }
    set file [open $reports/eco1_drc.rpt]
    set last [read $file]
    close $file
    foreach item [regexp -all -inline {net:\S+} $last] {
      lappend names [string range $item 4 end]
    }
    set names [lsort -unique $names]
    set file [open $eco/eco1_release.txt w]
    puts $file [join $names "\n"]
    close $file
    note "round $round: checker markers on touched nets $markers in [join $box { }], nets to route again [llength $names]"
    if {[llength $names]} {
      exit 3
    }
  } else {
    set file [open $eco/eco1_release.txt]
    set names [split [string trim [read $file]] "\n"]
    close $file
  }
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![dict exists $touched $name]} {
      dict set touched $name $net
      incr released
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  note "round $round: nets to route again [llength $names], $released of them held until now"
}
set route [expr {$round == 1 || [llength $names] > 0}]
if {!$route} {
  note "round $round: the last round's routing is clean"
}

# Shapes of the held nets as special wires, written by flow/eco1_hold.py
set ::hold_tech [ord::get_db_tech]
proc hold_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    utl::error FLW 14 "the held shapes name $name, which is not a held net"
  }
  set ::hold_swire [odb::dbSWire_create $net ROUTED]
  lappend ::hold_swires $::hold_swire
}
# The router reads a special wire box without a direction as its centre line along its longer side, with
# the shorter side as the width, extended by half the width at both ends; a box with both sides odd or a
# side of zero stopped it (signal 11 in io::Parser::updateNetRouting). So each box is given even sides and
# its ends pulled in by half its width.
proc hold_box {tech_layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2} {
    incr x2
  }
  if {($y2 - $y1) % 2} {
    incr y2
  }
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$dx > $dy && $dx - $dy >= 2} {
    set half [expr {$dy / 2}]
    set x1 [expr {$x1 + $half}]
    set x2 [expr {$x2 - $half}]
  } elseif {$dy > $dx && $dy - $dx >= 2} {
    set half [expr {$dx / 2}]
    set y1 [expr {$y1 + $half}]
    set y2 [expr {$y2 - $half}]
  }
  if {$x2 - $x1 < 2 || $y2 - $y1 < 2} {
    utl::error FLW 16 "a held shape on [$tech_layer getName] at $x1 $y1 $x2 $y2 has no width"
  }
  odb::dbSBox_create $::hold_swire $tech_layer $x1 $y1 $x2 $y2 NONE
}
# A segment between two points, each end extended by its own extension or by half the width
proc hold_wire {layer x1 y1 x2 y2 ext1 ext2} {
  set tech_layer [$::hold_tech findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set e1 [expr {$ext1 eq "-" ? $half : $ext1}]
  set e2 [expr {$ext2 eq "-" ? $half : $ext2}]
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $x1 $y1 $e2 $e1] x1 y1 x2 y2 e1 e2
  }
  if {$y1 == $y2} {
    hold_box $tech_layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]
  } else {
    hold_box $tech_layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]
  }
}
proc hold_rect {layer x1 y1 x2 y2} {
  hold_box [$::hold_tech findLayer $layer] $x1 $y1 $x2 $y2
}
proc hold_via {name x y} {
  set via [$::hold_tech findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    utl::error FLW 15 "the held shapes name via $name, which neither the technology nor the block holds"
  }
  odb::dbSBox_create $::hold_swire $via $x $y NONE
}

if {$route} {
  # Guides for the touched nets. Incremental global routing on this database rerouted no net at all (GRT-0009:
  # rerouting 0 nets, even for a net whose pins were connected again in the session), and the detailed router
  # leaves a net without guides unrouted. Global routing skips special nets, so with every other routed net
  # special for the time, a whole run routes only the touched nets, in seconds, and keeps the others' guides.
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net setSpecial
      lappend held $net
    }
  }
  global_route -allow_congestion -congestion_report_file $reports/eco1_congestion.rpt
  foreach net $held {
    $net clearSpecial
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 && [llength [$net getGuides]] == 0} {
      utl::error FLW 11 "global routing left [$net getName] without guides"
    }
  }
  step_done "global_route"

  # Route the touched nets with every other routed net held as a special net, so that the router leaves it as
  # it is. The router reads a special net's special wires and ignores its ordinary ones (drt io::Parser), so the
  # held nets' shapes near the touched nets' guides are copied into special wires for the time
  # (flow/eco1_hold.py); without them the first ECO run's GDS had 7 shorts. A whole detailed route with
  # every net ordinary grew past 36 GB at a fifth of its first pass, and was stopped.
  # The nets to route are the ordinary ones without wires. One round only: a second detailed_route in the same
  # session stopped with DRT-0053 (updateGCWorker cannot find frNet in DRWorker).
  set routing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend routing [$net getName]
    }
  }
  set windows {}
  foreach name $routing {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend windows "\[[expr {[$box xMin] - 2000}], [expr {[$box yMin] - 2000}], [expr {[$box xMax] + 2000}], [expr {[$box yMax] + 2000}]\]"
    }
  }
  set file [open $eco/eco1_windows.json w]
  puts $file "\[[join $windows {, }]\]"
  close $file
  set file [open $eco/eco1_touched.txt w]
  puts $file [join $routing "\n"]
  close $file
  write_def $eco/eco1_scratch.def
  exec python3 flow/eco1_hold.py $eco/eco1_scratch.def $eco/eco1_windows.json $eco/eco1_touched.txt \
    $eco/eco1_hold.tcl >@ stdout
  file delete $eco/eco1_scratch.def

  # The held nets' guides go too, since the router checks them (DRT-0218) and nothing reads them later
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net setSpecial
      $net clearGuides
      lappend held $net
    }
  }
  set ::hold_swires {}
  set ::hold_swire NULL
  source $eco/eco1_hold.tcl
  note "nets held as fixed during routing [llength $held], [llength $::hold_swires] of them copied into special wires near the touched nets"

  # Clear the held pins' access points and keep a copy of each held wire, since the router's write-back would
  # follow freed access points for them and destroys the wires of nets that it did not route
  # (runs/19_eco_route_crash.rst).
  set copies {}
  foreach net $held {
    foreach term [$net getITerms] {
      $term clearPrefAccessPoints
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend copies $copy
  }
  step_done "hold"
  detailed_route -output_drc $reports/eco1_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  foreach swire $::hold_swires {
    odb::dbSWire_destroy $swire
  }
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
set drvs [expr {$route ? [detailed_route_num_drvs] : 0}]
note "round $round: nets rerouted [expr {[dict size $touched] - $unrouted}], left without wires $unrouted"
note "round $round: router markers $drvs"
set file [open $eco/eco1_touched_all.txt w]
puts $file [join [dict keys $touched] "\n"]
close $file
# A routed round is checked by the next session, which routes again or goes on to write the results
if {$unrouted == 0 && $route && $round < $last_round} {
  write_db $eco/4_route.odb
  note "round $round: wrote $eco/4_route.odb for the next round"
  exit 3
}
if {$unrouted || $drvs || $route} {
  write_db $eco/eco1_failed.odb
  note "wrote the failed database to $eco/eco1_failed.odb"
  utl::error FLW 10 "the ECO left $unrouted nets unrouted and $drvs router markers, or its last round's routing is unchecked"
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
set violations [electrical_violations $reports/eco1_electrical.txt]
note "pins over the slew or capacitance limit after extraction $violations"
if {$violations} {
  utl::error FLW 13 "$violations pins over the slew or capacitance limit after extraction, listed in $reports/eco1_electrical.txt"
}
report_design_area
