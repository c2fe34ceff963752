# Scan enable tree

# The timing-driven placer buffers scan_en along one Steiner tree through its 13,000 loads, which in run 23
# gave a chain of 40 buffers and 6.5 ns. Replace that with a tree of clusters by location: leaves of at most
# 32 loads and upper levels of at most 16 buffers, four stages from the port to any load.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# Find the root net behind the port buffer
proc net_loads {net} {
  return [lsearch -all -inline -not [lmap term [$net getITerms] {
    expr {[$term isInputSignal] ? $term : ""}
  }] ""]
}
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}
set root_net $port_net
set port_loads [net_loads $port_net]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match "BUF*" [[$port_buffer getMaster] getName]]} {
    set root_net [output_net $port_buffer]
  }
}

# Collect the placer's buffers below the root
set buffers {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lappend pending [output_net $inst]
    }
  }
}
puts "scan_en tree: removing [llength $buffers] placement buffers"
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# Collect the loads, the scan flops' and clock gates' SE pins, with their locations
set loads {}
foreach term [net_loads $root_net] {
  set box [[$term getInst] getBBox]
  lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
}
puts "scan_en tree: [llength $loads] loads"

# Split a list of {x y item} by halves along the longer side until each part holds at most limit items
proc clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

# Put a buffer at the centre of each cluster and drive the cluster from it, level by level
set core [$block getCoreArea]
set count 0
proc buffer_cluster {cluster master_name level} {
  global block core count
  set master [[ord::get_db] findMaster $master_name]
  set name "scan_enable_${level}_$count"
  incr count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  set x 0
  set y 0
  foreach item $cluster {
    lassign $item item_x item_y term
    $term disconnect
    $term connect $net
    incr x $item_x
    incr y $item_y
  }
  set x [expr {min(max($x / [llength $cluster], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y / [llength $cluster], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm A]]
}
set level 1
set limit 32
set master BUFx4f_ASAP7_75t_R
while {[llength $loads] > 16} {
  set drivers [lmap cluster [clusters $loads $limit] {buffer_cluster $cluster $master $level}]
  puts "scan_en tree: level $level, [llength $drivers] buffers of $master"
  set loads $drivers
  set limit 16
  set master BUFx12f_ASAP7_75t_R
  incr level
}
foreach item $loads {
  set term [lindex $item 2]
  $term disconnect
  $term connect $root_net
}
puts "scan_en tree: [llength $loads] buffers on the root net"

# Legalize the new buffers
detailed_placement
