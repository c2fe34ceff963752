# Clock tree and repair at both corners

source flow/util.tcl
load_design $::env(OUT)/3_5_scan.odb
set reports $::env(REPORTS)
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree runs
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder puts them on the register tree
# rather than on a macro tree of their own, which would clock them well ahead of the flops
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getName] eq "clk"} {
      lappend sram_pins $term
      $term disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock net"

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Hang each SRAM on the register tree through a buffer of its own beside its clock pins. Take the tap whose
# arrival, with the buffer and the wire to it, comes nearest the flops' mean, so that the SRAMs are neither
# clocked ahead of the flops nor behind them.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && [string match "*clk_regs*" [[[sta::sta_to_db_pin $pin] getNet] getName]]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set target [expr {$total / $count}]
puts [format "cts: mean clock arrival %.1f ps at %d ungated flops" $target $count]

proc pin_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach net [$block getNets] {
  if {![string match "clknet_*clk_regs" [$net getName]]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set arrival [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise]
      lappend taps [list $net $arrival {*}[pin_center $term]]
    }
  }
}
puts "cts: [llength $taps] taps on the ungated register tree"

# Pick the tap whose arrival plus the buffer and wire delay comes nearest the mean, with a small charge for
# distance. The first pass guesses that delay, and the second takes it from the first pass's arrivals.
proc pick_tap {x y delay} {
  global taps target dbu
  set best ""
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set miss [expr {abs($arrival + $delay + 0.6 * $distance - $target)}]
    set cost [expr {$miss + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $arrival $distance $miss]
      set best_cost $cost
    }
  }
  return $best
}

proc sram_arrival {name terms} {
  return [get_property [get_pins "$name/[[[lindex $terms 0] getMTerm] getName]"] arrival_max_rise]
}

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {clk wclk rclk} && [$term getNet] eq "NULL"} {
      dict lappend srams [$inst getName] $term
    }
  }
}

# First pass, with a buffer of its own beside each SRAM's clock pins
set number 0
set chosen [dict create]
dict for {name terms} $srams {
  lassign [pin_center [lindex $terms 0]] x y
  set pick [pick_tap $x $y 60]
  set buffer [odb::dbInst_create $block [[$block getDb] findMaster BUFx4_ASAP7_75t_L] sram_clkbuf_$number]
  $buffer setLocation [expr {$x - 3 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clk_$number]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $pick 0]
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  dict set chosen $name [list $buffer $pick $x $y]
  incr number
}
estimate_parasitics -placement

# Second pass, with each SRAM's own buffer and wire delay
dict for {name terms} $srams {
  lassign [dict get $chosen $name] buffer pick x y
  lassign $pick net arrival distance
  set delay [expr {[sram_arrival $name $terms] - $arrival - 0.6 * $distance}]
  set pick [pick_tap $x $y $delay]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $pick 0]
  dict set chosen $name [list $buffer $pick $x $y]
}
estimate_parasitics -placement
dict for {name terms} $srams {
  lassign [dict get $chosen $name] buffer pick
  puts [format "cts: %s on %s, %.1f um away, clocked at %.1f ps" $name [[lindex $pick 0] getName] \
    [lindex $pick 2] [sram_arrival $name $terms]]
}

# Delay each clock gate whose branch arrives ahead of the ungated flops, with a chain of buffers at its
# clock input. The tree builder balances gated branches only coarsely, and an early branch that captures
# from a late one needs hold delay on paths that have no setup slack to give.
set gates [dict create]
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} {
      dict set gates [$out getName] $inst
    }
  }
}
proc gate_of {net} {
  global gates
  if {[dict exists $gates $net]} {
    return $net
  }
  set start 0
  while {[set cut [string first "_" $net $start]] >= 0} {
    set rest [string range $net [expr {$cut + 1}] end]
    if {[dict exists $gates $rest]} {
      return $rest
    }
    set start [expr {$cut + 1}]
  }
  return ""
}
proc branch_arrivals {} {
  set sums [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set gate [gate_of [[[sta::sta_to_db_pin $pin] getNet] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$gate ne "" && $arrival ne ""} {
      dict lappend sums $gate $arrival
    }
  }
  set means [dict create]
  dict for {gate values} $sums {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
set step 18.0
set delayed 0
set added 0
dict for {gate mean} [branch_arrivals] {
  set count [expr {int(round(($target - $mean) / $step))}]
  if {$count < 1} {
    continue
  }
  set inst [dict get $gates $gate]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[$block getDb] findMaster BUFx4_ASAP7_75t_L] gate_delay_${delayed}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block gate_delay_net_${delayed}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr added
  }
  $clock_pin connect $net
  incr delayed
}
estimate_parasitics -placement
set spread {}
dict for {gate mean} [branch_arrivals] {
  lappend spread [expr {$mean - $target}]
}
set spread [lsort -real $spread]
puts [format "cts: %d clock gates delayed by %d buffers, branch means now %.1f to %.1f ps from the ungated mean" \
  $delayed $added [lindex $spread 0] [lindex $spread end]]

# Read the constraints again with the tree built, so that port budgets count from the real mean arrival
set ::clock_tree_built 1
read_constraints flow/txe.sdc
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -clocks clk -digits 1
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners with a margin for routing
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
# Free the hold delay cells, which the platform's *xp* pattern bars, so that one cell serves where
# several buffers would. Most hold repairs are on the scan links between neighbouring flops.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_worst_slack -max -digits 1 > $reports/4_cts_timing.txt
report_tns -digits 1 >> $reports/4_cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_timing.txt
report_tns -min -digits 1 >> $reports/4_cts_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/4_cts_worst.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $reports/4_cts_worst.txt
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

global_connect
check_supplies

write_db $::env(OUT)/4_cts.odb
