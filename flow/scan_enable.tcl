proc pin_xy {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the sinks in halves across the longer side until each part fits one buffer.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [pin_xy $sink] 0}]
  set ys [lmap sink $sinks {lindex [pin_xy $sink] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap sink $sinks {list [lindex [pin_xy $sink] $axis] $sink}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [split_sinks $first $limit] [split_sinks $second $limit]]
}

# Buffers that placement put on scan_en are taken out first, so the tree follows the flops as placed.
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[enable_sinks $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
set buffer_master [[ord::get_db] findMaster $scan_en_buffer]
set sinks [enable_sinks $scan_en_net]
foreach sink $sinks {
  $sink connect $scan_en_net
}
puts "scan_en sinks: [llength $sinks]"

set level 0
set buffers 0
while {[llength $sinks] > $scan_en_fanout} {
  set next {}
  foreach group [split_sinks $sinks $scan_en_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign [pin_xy $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $sink disconnect
      $sink connect $net
    }
    set count [llength $group]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_en_net
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set sinks $next
  incr level
}
puts "scan_en tree: $buffers buffers in $level levels"
