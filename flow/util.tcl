# Shared stage steps

source build/tech/tech.tcl

proc read_tech {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Slow and fast corners, each with the typical SRAM views
proc read_libs {} {
  global libs macro_libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the flow constraints and stop on any name that matches nothing
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched} {
    utl::error FLW 2 "$sdc names $unmatched objects that do not exist"
  }
}

proc load_design {odb} {
  read_libs
  read_db $odb
  read_constraints flow/txe.sdc
  source $::rc_script
  set_dont_use $::dont_use
}

# Stop on a supply pin that is not connected, and on a broken grid where the cells are legal
proc check_supplies {{grid 1}} {
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 3 "$unconnected supply pins are not connected"
  }
  puts "supplies: every supply pin is connected"
}

# Drop the routing padding of every cell in a 10 um bin whose padded cells would fill more than the given
# share of its free sites. The padding only eases pin access for the router, and with it the dense
# south-west corner ran out of sites for the repair buffers (DPL-0036, run 31).
proc drop_dense_padding {limit} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 10]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Sum the free row area of each bin
  array set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set row_bin [expr {$y / $bin}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
      set end [expr {min(($x / $bin + 1) * $bin, [$box xMax])}]
      set key "[expr {$x / $bin}],$row_bin"
      set free($key) [expr {[info exists free($key)] ? $free($key) + ($end - $x) * $height : ($end - $x) * $height}]
    }
  }

  # Take out the hard blockages, which cover the macros and their halos
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        set key "$bx,$by"
        if {![info exists free($key)]} {
          continue
        }
        set width [expr {min([$box xMax], ($bx + 1) * $bin) - max([$box xMin], $bx * $bin)}]
        set height [expr {min([$box yMax], ($by + 1) * $bin) - max([$box yMin], $by * $bin)}]
        if {$width > 0 && $height > 0} {
          set free($key) [expr {max(0, $free($key) - $width * $height)}]
        }
      }
    }
  }

  # Sum the padded area of the movable cells in each bin
  array set used {}
  array set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    set area [expr {([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
    lappend cells($key) $inst
  }

  # Drop the padding in the crowded bins, instance by instance from the database
  set dropped 0
  foreach key [lsort [array names used]] {
    if {[info exists free($key)] && $used($key) > $limit * $free($key)} {
      foreach inst $cells($key) {
        dpl::set_padding_inst $inst 0 0
        incr dropped
      }
    }
  }
  return $dropped
}

# Legalize, and again with the padding dropped in ever less crowded bins while some cells find no site
proc legalize {} {
  foreach limit {1.0 0.9 0.8} {
    if {![catch {detailed_placement} message]} {
      return
    }
    if {![string match "*DPL-0036*" $message]} {
      error $message
    }
    set dropped [drop_dense_padding $limit]
    utl::warn FLW 20 "legalization failed with padding, dropped it on $dropped cells in bins over [expr {round($limit * 100)}]% and legalizing again"
  }
  detailed_placement
}
