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

# CLOCK GATES
# Each clock gate is moved to the centre of the box around its registers, so that the free tree is
# built towards the place where the gated branch begins. The tree builder still moves and sizes the
# gates itself, but from this start it builds the upper tree one level shallower.
if {[info exists clock_gate_placement] && $clock_gate_placement} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {![get_property [get_property $cell liberty_cell] is_clock_gate]} {
          continue
        }
        set gate [sta::sta_to_db_inst $cell]
        set x_min 1e18
        set y_min 1e18
        set x_max -1e18
        set y_max -1e18
        set count 0
        foreach output [$gate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach sink [[$output getNet] getITerms] {
            if {![$sink isInputSignal]} {
              continue
            }
            set box [[$sink getInst] getBBox]
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
            incr count
          }
        }
        if {$count == 0} {
          error "clock gate [get_full_name $cell] drives no register"
        }
        lassign [$gate getLocation] old_x old_y
        set gate_box [$gate getBBox]
        set x [expr {($x_min + $x_max - [$gate_box getDX]) / 2}]
        set y [expr {($y_min + $y_max - [$gate_box getDY]) / 2}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "%s with %d registers moved %.1f um to the centre of their box (%.1f x %.1f um)" \
          [get_full_name $cell] $count [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] \
          [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
      }
    }
  }
  detailed_placement
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set max_skew 30
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew $max_skew

# Each macro pin gets a buffer of its own, a sibling of the leaf buffer nearest the pin among those
# that clock the macro's registers, and placed beside that leaf buffer. It then joins the tree where
# the leaf buffers do and drives the wire to the pin alone. A macro pin on a leaf net took over
# 100 ps of slew, and a buffer at the pin on a far upper net took 56 ps of slew and 50 ps of latency.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set index 0
foreach entry $macro_clocks {
  lassign $entry macro_pin register_pins
  lassign [box_center [$macro_pin getBBox]] pin_x pin_y
  set leaf_buffer "NULL"
  set nearest_distance 1e18
  foreach register_pin $register_pins {
    foreach iterm [[$register_pin getNet] getITerms] {
      if {![$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [box_center [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set leaf_buffer [$iterm getInst]
        set nearest_distance $distance
      }
    }
  }
  if {$leaf_buffer eq "NULL"} {
    error "no leaf buffer clocks the registers of [[$macro_pin getInst] getName]"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s from %s, beside %s, %.1f um from the pin" [[$macro_pin getInst] getName] \
    [[$macro_pin getMTerm] getName] [$buffer getName] [$parent getName] [$leaf_buffer getName] \
    [expr {$nearest_distance / 1000.0}]]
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
