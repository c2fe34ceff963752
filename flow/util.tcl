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
