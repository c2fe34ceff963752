# Threshold-voltage ECO on the routed database

source flow/util.tcl
source flow/nets.tcl
load_design $::env(OUT)/5_2_route.odb
set ::clock_tree_built 1
read_constraints flow/txe.sdc
rename_port_nets
set block [ord::get_db_block]
set reports $::env(REPORTS)

# Time both corners on the routed wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/5_2_route.spef
}

# Swap only between the RVT and LVT twins of a cell, which share their layout but for the implant, so that
# no cell moves and no wire changes. The routed block missed setup and hold by a few ps and one pin's slew
# by 6 ps in run 13, and the resizing ECO stage cannot write its routing.
set margin 2.0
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

# Swap one cell, and keep the swap only if the check that it serves improves at its endpoint while every
# other check stays at least at its margin or where it stood
proc try_swap {inst goal {endpoint ""}} {
  set master [[$inst getMaster] getName]
  set other [twin $master]
  if {$other eq "" || [[ord::get_db] findMaster $other] eq "NULL"} {
    return 0
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $other]} {
      return 0
    }
  }
  set property [expr {$goal eq "setup" ? "slack_max" : "slack_min"}]
  set setup_before [setup_worst]
  set hold_before [hold_worst]
  set slew_before [sta::max_slew_violation_count]
  if {$endpoint ne ""} {
    set end_before [get_property $endpoint $property]
  }
  replace_cell [$inst getName] $other
  set setup_after [setup_worst]
  set hold_after [hold_worst]
  set slew_after [sta::max_slew_violation_count]
  set setup_floor [expr {min($setup_before, $::margin)}]
  set hold_floor [expr {min($hold_before, $::margin)}]
  if {$goal eq "slew"} {
    set gained [expr {$slew_after < $slew_before}]
  } else {
    set gained [expr {[get_property $endpoint $property] > $end_before}]
  }
  if {$gained && $setup_after >= $setup_floor && $hold_after >= $hold_floor && $slew_after <= $slew_before} {
    note "$goal: [$inst getName] $master to $other"
    return 1
  }
  replace_cell [$inst getName] $master
  return 0
}

# Clock-tree cells ahead of a register's clock pin, leaf first
proc clock_cells {register} {
  set cells {}
  set pin [get_pins -quiet "[$register getName]/CLK"]
  if {$pin eq ""} {
    return {}
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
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
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set net [$term getNet]
      }
    }
  }
  return $cells
}

# Data-path cells of the worst path of one check, flops included, clock tree left out
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
    if {$inst eq "NULL"} {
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

slacks before
set swaps 0

# Setup: speed each failing path up with LVT twins, from its end backwards
for {set round 0} {$round < 3 && [setup_worst] < $margin} {incr round} {
  # Read the paths before any swap, which frees them
  set failing {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    lappend failing [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  foreach entry $failing {
    lassign $entry endpoint_name cells
    set endpoint [get_pins $endpoint_name]
    foreach inst [lreverse $cells] {
      if {[get_property $endpoint slack_max] >= $margin} {
        break
      }
      if {[string match "*_R" [[$inst getMaster] getName]] && [try_swap $inst setup $endpoint]} {
        incr swaps
      }
    }
  }
}

# Hold: slow each failing path down with RVT twins in the data path and the launching clock branch, or clock
# its capture earlier with LVT twins in the capturing branch
for {set round 0} {$round < 3 && [hold_worst] < $margin} {incr round} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    lappend failing [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  foreach entry $failing {
    lassign $entry endpoint_name cells
    set endpoint [get_pins $endpoint_name]
    set launch [lindex $cells 0]
    set capture [[sta::sta_to_db_pin $endpoint] getInst]
    foreach candidate [concat [lmap cell $cells {list $cell _L}] [lmap cell [clock_cells $launch] {list $cell _L}] \
        [lmap cell [clock_cells $capture] {list $cell _R}]] {
      lassign $candidate inst kind
      if {[get_property $endpoint slack_min] >= $margin} {
        break
      }
      if {[string match "*$kind" [[$inst getMaster] getName]] && [try_swap $inst hold $endpoint]} {
        incr swaps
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
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[string match "*_R" [[$inst getMaster] getName]] && [try_swap $inst slew]} {
      incr swaps
    }
  }
}

note "swaps $swaps"
slacks after
report_checks -corner slow -path_delay max -format end -group_path_count 5 -digits 1 > $reports/5_4_vt_worst.txt
report_checks -corner fast -path_delay min -format end -group_path_count 5 -digits 1 >> $reports/5_4_vt_worst.txt

write_db $::env(OUT)/5_4_vt.odb
