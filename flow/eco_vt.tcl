# Threshold-voltage ECO on the routed database

source flow/util.tcl
source flow/nets.tcl
load_design $::env(OUT)/5_2_route.odb
set ::clock_tree_built 1
read_constraints flow/txe.sdc
rename_port_nets
set block [ord::get_db_block]
set reports $::env(REPORTS)

# Read further constraints named by ECO_VT_SDC, which the stage's bad-input test uses to plant paths
if {[info exists ::env(ECO_VT_SDC)]} {
  foreach sdc $::env(ECO_VT_SDC) {
    read_constraints $sdc
  }
}

# Time both corners on the routed wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/5_2_route.spef
}

# Swap only between the RVT and LVT twins of a cell, which share their layout but for the implant, so that
# no cell moves and no wire changes. The stage repairs each check to its goal and fails when one stays
# under its floor. Hold is held to 6 ps at the fast corner, because flat timing at the top reads hold up
# to 6 ps worse than the block alone. The flow's extraction gave sign-off's setup and hold to 0.1 ps in
# runs 14 and 15, so setup needs no floor beyond that.
set setup_goal 5.0
set setup_floor 0.5
set hold_goal 8.0
set hold_floor 6.0
set record_file $reports/5_4_vt.txt
file delete $record_file
proc note {line} {
  global record_file
  puts "vt: $line"
  set file [open $record_file a]
  puts $file $line
  close $file
}

proc twin {master} {
  if {[string match "*_ASAP7_75t_R" $master]} {
    return [string range $master 0 end-1]L
  }
  if {[string match "*_ASAP7_75t_L" $master]} {
    return [string range $master 0 end-1]R
  }
  return ""
}

proc setup_worst {} {
  return [sta::worst_slack -corner slow -max]
}
proc hold_worst {} {
  return [sta::worst_slack -corner fast -min]
}

proc slacks {stage} {
  note [format "%-7s setup %6.1f ps at slow, hold %6.1f ps at fast, %d slew pins over" $stage \
    [setup_worst] [hold_worst] [sta::max_slew_violation_count]]
}

# Find an endpoint by name, a leaf pin or a port
proc endpoint_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}

# Slack of the worst path to one endpoint, a register pin, a macro pin or an output port
proc endpoint_slack {name goal} {
  set corner [expr {$goal eq "setup" ? "slow" : "fast"}]
  set delay [expr {$goal eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -to [endpoint_object $name] -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# Swap one cell, and keep the swap only if the check that it serves improves at its endpoint while every
# other check stays at least at its goal or where it stood. Return why a swap was not kept.
proc try_swap {inst goal {endpoint ""}} {
  set master [[$inst getMaster] getName]
  set other [twin $master]
  if {$other eq "" || [[ord::get_db] findMaster $other] eq "NULL"} {
    return "no twin"
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $other]} {
      return "twin not allowed"
    }
  }
  set setup_before [setup_worst]
  set hold_before [hold_worst]
  set slew_before [sta::max_slew_violation_count]
  if {$endpoint ne ""} {
    set end_before [endpoint_slack $endpoint $goal]
  }
  replace_cell [$inst getName] $other
  set clock_slew [clock_slew $inst]
  set setup_after [setup_worst]
  set hold_after [hold_worst]
  set slew_after [sta::max_slew_violation_count]
  set setup_floor [expr {min($setup_before, $::setup_goal)}]
  set hold_floor [expr {min($hold_before, $::hold_goal)}]
  if {$goal eq "slew"} {
    set gained [expr {$slew_after < $slew_before}]
  } else {
    set gained [expr {[endpoint_slack $endpoint $goal] > $end_before}]
  }
  set reason ""
  if {!$gained} {
    set reason "no gain"
  } elseif {$setup_after < $setup_floor} {
    set reason "setup elsewhere"
  } elseif {$hold_after < $hold_floor} {
    set reason "hold elsewhere"
  } elseif {$slew_after > $slew_before} {
    set reason "slew"
  } elseif {$clock_slew > $::clock_slew_limit} {
    set reason "clock slew"
  }
  if {$reason eq ""} {
    note "$goal: [$inst getName] $master to $other"
    incr ::swaps
    return ""
  }
  replace_cell [$inst getName] $master
  return $reason
}

# Worst slew at the loads of a clock cell's output, zero for a data cell. A clock cell is kept under 60 ps at the
# slow corner, which bounds sign-off's clock-pin slew limit of 60 ps at the typical one.
set clock_slew_limit 60.0
proc clock_slew {inst} {
  set worst 0.0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# Clock input of an instance: the input pin on a clock net
proc clock_input {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $term
    }
  }
  return ""
}

# Clock-tree cells ahead of a register's or macro's clock pin, leaf first, up to the gate or the second buffer.
# Cells nearer the root clock too many registers for a swap to serve one path, and they set the port
# registers' arrivals.
proc clock_cells {inst} {
  set cells {}
  if {$inst eq ""} {
    return {}
  }
  set term [clock_input $inst]
  set net [expr {$term eq "" ? "NULL" : [$term getNet]}]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set term [clock_input $driver]
    set net [expr {$term eq "" ? "NULL" : [$term getNet]}]
  }
  return $cells
}

# Instance of a path's start or end, none for a port
proc point_instance {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} {
    return ""
  }
  return [$term getInst]
}

# Data-path cells of one path, flops included, clock tree left out
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set inst [point_instance [get_property $point pin]]
    if {$inst eq ""} {
      continue
    }
    set name [$inst getName]
    if {[string match "clk*" $name] || [string match "*delaybuf*" $name] || [string match "gate_delay*" $name] ||
        [string match "sram_clkbuf*" $name] || [string match "clksplit*" $name] || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Read a check's failing paths before any swap, which frees them: endpoint, startpoint, cells, launching
# and capturing instances
proc failing_paths {goal margin} {
  set corner [expr {$goal eq "setup" ? "slow" : "fast"}]
  set delay [expr {$goal eq "setup" ? "max" : "min"}]
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -slack_max $margin \
      -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    lappend failing [list [get_full_name $endpoint] [get_full_name $startpoint] [path_cells $path] \
      [point_instance $startpoint] [point_instance $endpoint] [get_property $path slack]]
  }
  return $failing
}

slacks before
set swaps 0
set tried [dict create]

# Setup: speed each failing path up with LVT twins, from its end backwards
for {set round 0} {$round < 3 && [setup_worst] < $setup_goal} {incr round} {
  foreach entry [failing_paths setup $setup_goal] {
    lassign $entry endpoint startpoint cells
    foreach inst [lreverse $cells] {
      if {[endpoint_slack $endpoint setup] >= $setup_goal} {
        break
      }
      if {[string match "*_R" [[$inst getMaster] getName]]} {
        dict lappend tried $endpoint "[$inst getName]: [try_swap $inst setup $endpoint]"
      }
    }
  }
}

# Hold: slow each failing path down with RVT twins in the data path and the launching clock branch, or clock
# its capture earlier with LVT twins in the capturing branch. A path from or to a port has no branch there.
for {set round 0} {$round < 3 && [hold_worst] < $hold_goal} {incr round} {
  foreach entry [failing_paths hold $hold_goal] {
    lassign $entry endpoint startpoint cells launch capture
    set candidates [concat [lmap cell $cells {list $cell _L}] [lmap cell [clock_cells $launch] {list $cell _L}] \
      [lmap cell [clock_cells $capture] {list $cell _R}]]
    foreach candidate $candidates {
      lassign $candidate inst kind
      if {[endpoint_slack $endpoint hold] >= $hold_goal} {
        break
      }
      if {[string match "*$kind" [[$inst getMaster] getName]]} {
        dict lappend tried $endpoint "[$inst getName]: [try_swap $inst hold $endpoint]"
      }
    }
  }
}

# Slew: give each driver of a pin over the limit its stronger LVT twin
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [point_instance $driver]
    if {$inst ne "" && [string match "*_R" [[$inst getMaster] getName]]} {
      try_swap $inst slew
    }
  }
}

note "swaps $swaps"
slacks after
report_checks -corner slow -path_delay max -format end -group_path_count 5 -digits 1 > $reports/5_4_vt_worst.txt
report_checks -corner fast -path_delay min -format end -group_path_count 5 -digits 1 >> $reports/5_4_vt_worst.txt

# Name each path that stays under its floor, with the swaps that were tried on it and why none served
proc explain {goal floor} {
  set count 0
  foreach entry [failing_paths $goal $floor] {
    lassign $entry endpoint startpoint cells launch capture slack
    if {$slack >= $floor} {
      continue
    }
    set attempts [expr {[dict exists $::tried $endpoint] ? [dict get $::tried $endpoint] : {}}]
    set reasons [lmap attempt $attempts {string trim [lindex [split $attempt :] end]}]
    set kept [llength [lsearch -all -exact $reasons ""]]
    set refused [lsort -unique [lsearch -all -inline -not -exact $reasons ""]]
    if {[llength $attempts] == 0} {
      set why "no swap left, since its data-path cells and clock branches already have the threshold voltage\
        that would help"
    } else {
      set why "[llength $attempts] swaps tried and $kept kept, the rest refused for [join $refused {, }]"
    }
    note [format "unfixed %s: %.1f ps from %s to %s, %d data-path cells; %s" $goal $slack $startpoint $endpoint \
      [llength $cells] [string trim $why]]
    incr count
  }
  return $count
}
set unfixed [expr {[explain setup $setup_floor] + [explain hold $hold_floor]}]
if {$unfixed || [sta::max_slew_violation_count]} {
  utl::error FLW 8 "after the swaps $unfixed of the worst paths stay under the floors of $setup_floor ps setup\
    and $hold_floor ps hold, and [sta::max_slew_violation_count] pins are over the slew limit (listed in $record_file)"
}

write_db $::env(OUT)/5_4_vt.odb
