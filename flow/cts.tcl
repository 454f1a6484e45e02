set clock_tree_built 0
source [file dirname [file normalize [info script]]]/corners.tcl
set stage cts

# MACRO CLOCK PINS
# The macros belong on the register tree, not on a branch of their own ahead of their registers.
# Their clock pins come off before the tree is built and get their own buffers in it afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set register_pins {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        lappend register_pins $sink
      }
    }
    if {[llength $register_pins] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
    }
    lappend macro_clocks [list $iterm $register_pins]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set max_skew 30
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew $max_skew

# Each macro pin gets a buffer of its own beside it, a sibling of the leaf buffer that clocks
# the nearest register on its gate. A macro pin on a leaf net took over 100 ps of slew there.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $macro_clocks {
  lassign $entry macro_pin register_pins
  set pin_box [$macro_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest "NULL"
  set nearest_distance 1e18
  foreach register_pin $register_pins {
    set box [[$register_pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $register_pin
      set nearest_distance $distance
    }
  }
  set leaf_buffer "NULL"
  foreach iterm [[$nearest getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s from %s, beside %s" [[$macro_pin getInst] getName] \
    [[$macro_pin getMTerm] getName] [$buffer getName] [$parent getName] [[$nearest getInst] getName]]
  incr index
}
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers, which the constraints take
# from the built tree only when read again.
set clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement
source $flow_dir/stage_report.tcl
stage_report tree

# REPAIR
# The hold margin covers the estimate's distance from extracted wires at the fast corner.
set hold_margin 5
source $flow_dir/repair.tcl
repair_setup_and_hold $hold_margin
estimate_parasitics -placement
check_placement
stage_report repaired

source $flow_dir/clock_report.tcl

write_db $layout_dir/3_cts.odb
