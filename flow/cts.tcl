# Clock tree and repair at both corners

source flow/util.tcl
load_design $::env(OUT)/3_5_scan.odb

# Keep a site free on each side of every cell in legalization, so that the router can reach the M2 pins
# of neighbouring cells (most detailed-route violations were M2 end-of-line keep-outs between abutted cells)
set_placement_padding -global -left 1 -right 1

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

# Buffer the far sinks of the nets behind clock gates. The tree builder gives a gated net of a few dozen
# sinks two levels without leaf buffers, so a buffer drove sinks up to 90 um away (94.5 um of average sink
# wire on u_sched.g_slot_message[3].start_clk), and in run 12 100 clock pins behind gates broke the 60 ps
# clock slew limit at TT. Each group of sinks within a 30 um grid square whose centre lies more than 20 um
# from the driver gets a BUFx4 at its centre. The ungated tree, the SRAM chains and the gate delays are not
# touched; the gate delays that follow measure the branches with these buffers in place.
set split_nets 0
set split_buffers 0
set dbu_cts [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match "*clk_regs*" $name] || $name in {clk pclk}} {
    continue
  }
  set driver ""
  set sinks {}
  set other 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[string match "clkload*" [[$term getInst] getName]]} {
      continue
    } elseif {[[$term getMTerm] getName] eq "CLK"} {
      lappend sinks $term
    } else {
      incr other
    }
  }
  # Only nets that end on clock pins alone, driven by a tree buffer or a clock gate
  if {$driver eq "" || $other || [llength $sinks] < 2 || [llength [$net getBTerms]] ||
      !([string match "clkbuf*" [[$driver getInst] getName]] || [[$driver getMTerm] getName] eq "GCLK")} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set groups [dict create]
  foreach term $sinks {
    lassign [[$term getInst] getLocation] x y
    set key [list [expr {int($x / (30.0 * $dbu_cts))}] [expr {int($y / (30.0 * $dbu_cts))}]]
    dict lappend groups $key $term
  }
  set touched 0
  dict for {key terms} $groups {
    set sx 0
    set sy 0
    foreach term $terms {
      lassign [[$term getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $terms]}]
    set cy [expr {$sy / [llength $terms]}]
    if {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu_cts) <= 20.0} {
      continue
    }
    set buffer [odb::dbInst_create $block [[$block getDb] findMaster BUFx4_ASAP7_75t_L] clksplit_buf_$split_buffers]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clksplit_${split_buffers}_$name]
    $leaf setSigType CLOCK
    foreach term $terms {
      $term disconnect
      $term connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    incr split_buffers
    set touched 1
  }
  incr split_nets $touched
}
puts "cts: $split_buffers buffers on the far sinks of $split_nets nets behind clock gates"
legalize

# Measure the mean clock arrival at the ungated flops, which the SRAMs, clock gates and port registers follow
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
proc pin_arrival {term} {
  return [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise]
}
set dbu [$block getDbUnitsPerMicron]

# List the nets of the ungated register tree with the arrival at their driver and the points of their pins
proc register_taps {} {
  global block
  set taps {}
  foreach net [$block getNets] {
    if {![string match "clknet_*clk_regs" [$net getName]]} {
      continue
    }
    set arrival ""
    set points {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set arrival [pin_arrival $term]
      }
      lappend points [pin_center $term]
    }
    if {$arrival ne ""} {
      lappend taps [list $net $arrival $points]
    }
  }
  return $taps
}

# Pick the tap within reach whose arrival, with the delay behind it as a function of distance, comes
# nearest the target. Without a tap in reach, take the nearest.
proc pick_tap {taps x y delay target reach} {
  global dbu
  set best ""
  set best_miss 1e12
  set nearest ""
  set nearest_distance 1e12
  foreach tap $taps {
    lassign $tap net arrival points
    set distance 1e12
    set closest ""
    foreach point $points {
      lassign $point px py
      set here [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
      if {$here < $distance} {
        set distance $here
        set closest $point
      }
    }
    if {$distance < $nearest_distance} {
      set nearest [list $net $arrival $distance $closest]
      set nearest_distance $distance
    }
    if {$distance > $reach} {
      continue
    }
    set miss [expr {abs($arrival + [apply $delay $distance] - $target) + 0.1 * $distance}]
    if {$miss < $best_miss} {
      set best [list $net $arrival $distance $closest]
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    return $nearest
  }
  return $best
}

# Hang each SRAM on the register tree through a chain of BUFx12 from a net of the ungated tree to its clock
# pins, with one buffer for every 50 um of the way, so that no wire is long enough to break the clock slew
# limit. The chain runs west or east from the net, then north or south along the SRAM's pin channel. Take
# the net whose arrival with the chain comes nearest the flops' mean. The first choice models a chain as
# 20 ps a buffer and 0.25 ps/um, and each later choice adds the SRAM's error from the last one.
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
set taps [register_taps]
puts "cts: [llength $taps] nets on the ungated register tree"
set sram_reach 160
proc chain_length {distance} {
  return [expr {max(1, int(ceil($distance / 50.0)))}]
}
proc chain_delay {distance} {
  return [expr {20 * [chain_length $distance] + 0.25 * $distance}]
}
proc build_chain {number terms pick x y} {
  global block
  lassign $pick tap arrival distance closest
  lassign $closest start_x start_y
  set count [chain_length $distance]
  set path [expr {abs($x - $start_x) + abs($y - $start_y)}]
  set net $tap
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$path * $index / double($count)}]
    set run [expr {abs($x - $start_x)}]
    if {$along <= $run} {
      set bx [expr {int($start_x + ($x > $start_x ? 1 : -1) * $along)}]
      set by $start_y
    } else {
      set bx $x
      set by [expr {int($start_y + ($y > $start_y ? 1 : -1) * ($along - $run))}]
    }
    set buffer [odb::dbInst_create $block [[$block getDb] findMaster BUFx12_ASAP7_75t_L] sram_clkbuf_${number}_$index]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block sram_clk_${number}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer $net
  }
  foreach term $terms {
    $term connect $net
  }
  return $chain
}
proc remove_chain {chain terms} {
  foreach term $terms {
    $term disconnect
  }
  foreach {buffer net} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set errors [dict create]
set chains [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set number 0
  dict for {name terms} $srams {
    if {[dict exists $chains $name]} {
      remove_chain [lindex [dict get $chains $name] 0] $terms
    }
    set error [expr {[dict exists $errors $name] ? [dict get $errors $name] : 0.0}]
    lassign [pin_center [lindex $terms 0]] x y
    set pick [pick_tap $taps $x $y [list {distance} "expr {\[chain_delay \$distance\] + $error}"] $target $sram_reach]
    dict set chains $name [list [build_chain $number $terms $pick $x $y] $pick]
    incr number
  }
  estimate_parasitics -placement
  set worst 0.0
  dict for {name terms} $srams {
    lassign [dict get $chains $name] chain pick
    set error [expr {[dict exists $errors $name] ? [dict get $errors $name] : 0.0}]
    set arrival [pin_arrival [lindex $terms 0]]
    set predicted [expr {[lindex $pick 1] + [chain_delay [lindex $pick 2]] + $error}]
    dict set errors $name [expr {$error + $arrival - $predicted}]
    set worst [expr {max($worst, abs($arrival - $target))}]
  }
  puts [format "cts: SRAM pass %d, worst SRAM %.1f ps from the flops' mean" $pass $worst]
}
set sram_arrivals {}
dict for {name terms} $srams {
  lassign [dict get $chains $name] chain pick
  set arrival [pin_arrival [lindex $terms 0]]
  lappend sram_arrivals $arrival
  puts [format "cts: %s on %s, %.1f um away through %d buffers, clocked at %.1f ps" $name \
    [[lindex $pick 0] getName] [lindex $pick 2] [expr {[llength $chain] / 2}] $arrival]
}
set sram_arrivals [lsort -real $sram_arrivals]
puts [format "cts: SRAM clock pins at %.1f to %.1f ps against the flops' mean of %.1f ps" \
  [lindex $sram_arrivals 0] [lindex $sram_arrivals end] $target]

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

# Port registers: the flops that a port drives through buffers and inverters, and the flops that drive a port
proc pass_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc input_registers {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential] && [[$term getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[pass_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
proc output_register {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![pass_through $inst]} {
      return ""
    }
    set net "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return ""
}
set port_flops [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND CLOCK} || $name in {clk pclk} || [string match "scan_*" $name]} {
    continue
  }
  if {[$term getIoType] eq "INPUT"} {
    foreach inst [input_registers [$term getNet]] {
      dict set port_flops [$inst getName] $inst
    }
  } elseif {[set inst [output_register [$term getNet]]] ne ""} {
    dict set port_flops [$inst getName] $inst
  }
}

# Move each port register that the tree clocks far from the port registers' mean onto the tap within
# 20 um that brings it nearest the mean. The tree builder balances the whole register tree, and the
# registers at the west and east ends, farthest from the root, come out late or early.
proc port_arrivals {flops} {
  set arrivals [dict create]
  dict for {name inst} $flops {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL" && [string match "clknet_*clk_regs" [[$clock_pin getNet] getName]]} {
      dict set arrivals $name [pin_arrival $clock_pin]
    }
  }
  return $arrivals
}
proc arrival_spread {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [lindex $values 0] [lindex $values end]]
}
set port_tolerance 25.0
for {set pass 1} {$pass <= 3} {incr pass} {
  set arrivals [port_arrivals $port_flops]
  lassign [arrival_spread $arrivals] port_mean early late
  puts [format "cts: %d port registers on the register tree, mean %.1f ps, %.1f to %.1f ps" \
    [dict size $arrivals] $port_mean $early $late]
  set taps [register_taps]
  set moved 0
  dict for {name arrival} $arrivals {
    if {abs($arrival - $port_mean) <= $port_tolerance} {
      continue
    }
    set clock_pin [[dict get $port_flops $name] findITerm CLK]
    set net [$clock_pin getNet]
    if {[llength [$net getITerms]] <= 2} {
      continue
    }
    set driver_arrival ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver_arrival [pin_arrival $term]
      }
    }
    lassign [pin_center $clock_pin] x y
    set pick [pick_tap $taps $x $y [list {distance} [list expr [expr {$arrival - $driver_arrival}]]] $port_mean 20]
    if {$pick eq "" || [lindex $pick 0] eq $net || [lindex $pick 2] > 20} {
      continue
    }
    set predicted [expr {[lindex $pick 1] + $arrival - $driver_arrival}]
    if {abs($predicted - $port_mean) > abs($arrival - $port_mean) - 5} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $pick 0]
    puts [format "cts: port register %s moved from %s to %s, %.1f um from its nearest pin" \
      $name [$net getName] [[lindex $pick 0] getName] [lindex $pick 2]]
    incr moved
  }
  estimate_parasitics -placement
  puts "cts: pass $pass moved $moved port registers"
  if {!$moved} {
    break
  }
}
lassign [arrival_spread [port_arrivals $port_flops]] port_mean early late
puts [format "cts: port registers now %.1f to %.1f ps from their mean of %.1f ps" \
  [expr {$early - $port_mean}] [expr {$late - $port_mean}] $port_mean]

# Register clock pins on slow nets
proc register_clock_pins {} {
  set terms {}
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] getType] ne "BLOCK" && [$term getNet] ne "NULL"} {
      lappend terms $term
    }
  }
  return $terms
}
proc pin_slew {term} {
  return [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max_rise]
}
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
proc pin_distance {first second} {
  global dbu
  lassign [pin_center $first] x1 y1
  lassign [pin_center $second] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}
proc drives_tree_buffers {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match "clkbuf_*" [[$term getInst] getName]]} {
      return 1
    }
  }
  return 0
}
proc clock_group {name} {
  set gate [gate_of $name]
  if {$gate ne ""} {
    return $gate
  }
  if {[string match "*clk_regs" $name]} {
    return clk_regs
  }
  return ""
}
proc worst_clock_slews {count} {
  set rows {}
  foreach term [register_clock_pins] {
    set slew [pin_slew $term]
    if {$slew ne ""} {
      lappend rows [list $slew $term]
    }
  }
  return [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]]
}

# The limit applies to the slow-corner slew on placement parasitics. On run 26 sign-off's routed TT slew
# was 0.75 times this estimate on leaf nets but 1.06 times it for a flop 62 um down a branch net, so
# 56 ps keeps even that case under the 60 ps clock-pin limit at TT.
set clock_slew_limit 56.0
set far_distance 45.0
set leaf_reach 30.0

# List the leaf nets of every clock group with their driver and the mean arrival at their flops
set leaves {}
set group_sums [dict create]
set pins [register_clock_pins]
foreach term $pins {
  set net [$term getNet]
  set group [clock_group [$net getName]]
  set arrival [pin_arrival $term]
  if {$group ne "" && $arrival ne ""} {
    dict lappend group_sums $group $arrival
  }
}
set group_means [dict create]
dict for {group values} $group_sums {
  dict set group_means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set leaf_arrivals [dict create]
foreach term $pins {
  set arrival [pin_arrival $term]
  if {$arrival ne ""} {
    dict lappend leaf_arrivals [[$term getNet] getName] $arrival
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set group [clock_group $name]
  set driver [net_driver $net]
  if {$group eq "" || $driver eq "" || ![dict exists $leaf_arrivals $name] || [drives_tree_buffers $net]} {
    continue
  }
  set values [dict get $leaf_arrivals $name]
  lappend leaves [list $net $group $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts "cts: [llength $leaves] leaf clock nets with flops"

# Flag every pin on a net that feeds tree buffers, far from its driver, or over the slew limit
set worst_before [lindex [worst_clock_slews 1] 0]
puts [format "cts: worst register clock-pin slew before the leaf check %.1f ps at %s" \
  [lindex $worst_before 0] [[[lindex $worst_before 1] getInst] getName]]
set flagged {}
foreach term $pins {
  set net [$term getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [string match "ICG*" [[[$term getInst] getMaster] getName]]} {
    continue
  }
  set reasons {}
  if {[drives_tree_buffers $net]} {
    lappend reasons "branch net"
  }
  set distance [pin_distance $term $driver]
  if {$distance > $far_distance} {
    lappend reasons [format "%.1f um from driver" $distance]
  }
  set slew [pin_slew $term]
  if {$slew ne "" && $slew > $clock_slew_limit} {
    lappend reasons [format "%.1f ps slew" $slew]
  }
  if {[llength $reasons]} {
    lappend flagged [list $term $reasons]
    puts "cts: [[$term getInst] getName] on [$net getName]: [join $reasons {, }]"
  }
}

# Move each flagged pin onto the leaf of its group within reach whose flops arrive nearest the mean.
# Port registers keep within the port tolerance of their own mean. A pin without such a leaf that
# is on a branch net or over the limit gets a BUFx4 of its own beside it. A leaf takes at most four
# moved pins, because in run 33 the 21 pins of one gate's branch all went to one leaf and took its
# slew to 68 ps.
set leaf_added [dict create]
set leaf_moves 0
set leaf_buffers 0
set touched_pins {}
foreach item $flagged {
  lassign $item term reasons
  lappend touched_pins $term
  set net [$term getNet]
  set inst [$term getInst]
  set group [clock_group [$net getName]]
  set port [dict exists $port_flops [$inst getName]]
  set reference [expr {$port ? $port_mean : ([dict exists $group_means $group] ? [dict get $group_means $group] : 0.0)}]
  set best ""
  set best_miss 1e12
  foreach leaf $leaves {
    lassign $leaf candidate candidate_group driver arrival
    if {$candidate_group ne $group || $candidate eq $net} {
      continue
    }
    if {[dict exists $leaf_added [$candidate getName]] && [dict get $leaf_added [$candidate getName]] >= 4} {
      continue
    }
    set distance [pin_distance $term $driver]
    if {$distance > $leaf_reach || ($port && abs($arrival - $port_mean) > $port_tolerance)} {
      continue
    }
    set miss [expr {abs($arrival - $reference) + 0.5 * $distance}]
    if {$miss < $best_miss} {
      set best [list $candidate $distance $arrival]
      set best_miss $miss
    }
  }
  if {$best ne ""} {
    lassign $best candidate distance arrival
    $term disconnect
    $term connect $candidate
    dict incr leaf_added [$candidate getName]
    puts [format "cts: %s moved from %s to %s, %.1f um from its driver, flops there at %.1f ps" \
      [$inst getName] [$net getName] [$candidate getName] $distance $arrival]
    incr leaf_moves
    continue
  }
  if {![drives_tree_buffers $net] && [lsearch -glob $reasons "*slew"] < 0} {
    puts "cts: [$inst getName] left on [$net getName], no leaf within $leaf_reach um"
    continue
  }
  lassign [pin_center $term] x y
  set buffer [odb::dbInst_create $block [[$block getDb] findMaster BUFx4_ASAP7_75t_L] clkleaf_buf_$leaf_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_leafbuf_${leaf_buffers}_[$net getName]]
  $leaf setSigType CLOCK
  $term disconnect
  $term connect $leaf
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  puts "cts: [$inst getName] given leaf buffer clkleaf_buf_$leaf_buffers on [$net getName]"
  incr leaf_buffers
}
legalize
estimate_parasitics -placement
puts "cts: [llength $flagged] register clock pins flagged, $leaf_moves moved to leaf nets, $leaf_buffers given leaf buffers"
foreach term $touched_pins {
  puts [format "cts: %s now clocked at %.1f ps with %.1f ps slew" [[$term getInst] getName] [pin_arrival $term] [pin_slew $term]]
}

# Stop on any register clock pin still over the limit
set over 0
foreach row [worst_clock_slews 20] {
  lassign $row slew term
  if {$slew > $clock_slew_limit} {
    puts [format "cts: %s still at %.1f ps on %s" [[$term getInst] getName] $slew [[$term getNet] getName]]
    incr over
  }
}
set worst_after [lindex [worst_clock_slews 1] 0]
puts [format "cts: worst register clock-pin slew after the leaf check %.1f ps at %s" \
  [lindex $worst_after 0] [[[lindex $worst_after 1] getInst] getName]]
lassign [arrival_spread [port_arrivals $port_flops]] port_mean early late
puts [format "cts: port registers now %.1f to %.1f ps from their mean of %.1f ps" \
  [expr {$early - $port_mean}] [expr {$late - $port_mean}] $port_mean]
if {$over} {
  utl::error FLW 17 "$over register clock pins have an estimated slew above $clock_slew_limit ps"
}

# Read the constraints again with the tree built, so that port budgets count from the real mean arrival
set ::clock_tree_built 1
read_constraints flow/txe.sdc
set_wire_rc -clock -layer M5
legalize
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -clocks clk -digits 1
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners with a margin for routing
repair_design -slew_margin 20 -cap_margin 20
legalize
estimate_parasitics -placement
# The margin of 30 ps covers most of the 47 ps that run 12 lost from the placement estimate to the global route
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
# Free the hold delay cells, which the platform's *xp* pattern bars, so that one cell serves where
# several buffers would. Most hold repairs are on the scan links between neighbouring flops.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
legalize
# Leave out optimize_mirroring: it orders its candidates through a hash table keyed by net addresses, so
# after the threaded steps above it mirrors a different set of cells from identical inputs in each run
# (29,219 to 29,221 of them in runs 13 and 15), for 1% of wire length
check_placement -verbose
estimate_parasitics -placement

set worst_final [lindex [worst_clock_slews 1] 0]
puts [format "cts: worst register clock-pin slew after repair %.1f ps at %s" \
  [lindex $worst_final 0] [[[lindex $worst_final 1] getInst] getName]]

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
