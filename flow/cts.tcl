set clock_tree_built 0
source [file dirname [file normalize [info script]]]/corners.tcl
set stage cts

# MACRO CLOCK PINS
# The macros belong on the register tree, not on a branch of their own ahead of their registers.
# Their clock pins come off before the tree is built and get their own buffers in it afterwards.
# A pin that a clock gate of its own drives (the per-access gate of an SRAM wrapper) keeps its net,
# and the gate's clock pin comes off instead: the gate then takes the place of the pin's buffer.
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_net_registers {net} {
  set register_pins {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {[$sink isInputSignal] && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
      lappend register_pins $sink
    }
  }
  return $register_pins
}

proc pin_clock_gate {net pin} {
  set gate "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_clock_gate [$iterm getInst]]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal] && $iterm ne $pin} {
      return "NULL"
    }
  }
  return $gate
}

set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set register_pins [clock_net_registers $net]
    if {[llength $register_pins] > 0} {
      lappend macro_clocks [list $iterm $register_pins]
      $iterm disconnect
      continue
    }
    set gate [pin_clock_gate $net $iterm]
    if {$gate eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register and no gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    set register_pins [clock_net_registers [$gate_clock getNet]]
    if {[llength $register_pins] == 0} {
      error "[$gate getName], the gate of [$inst getName]/[[$iterm getMTerm] getName], shares its clock net with no register"
    }
    lappend macro_gates [list $iterm $gate $register_pins]
    $gate_clock disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"
puts "macro clock gates taken off the tree: [llength $macro_gates]"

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
proc nearest_leaf_buffer {macro_pin register_pins} {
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
  return [list $leaf_buffer $nearest_distance]
}
set index 0
foreach entry $macro_clocks {
  lassign $entry macro_pin register_pins
  lassign [nearest_leaf_buffer $macro_pin $register_pins] leaf_buffer nearest_distance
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

# A per-access gate takes the buffer's place: it joins the tree where the leaf buffers do, beside
# the leaf buffer nearest its pin, and is sized to drive the wire to the pin alone. The LVT ICGx8DC
# into the pin's 25 fF and a few um of wire is within 3 to 7 ps of the buffer's delay at SS, where
# the ICGx1 of the netlist gives about 200 ps of slew and the RVT ICGx8DC put the macros 30 ps
# behind their registers.
#
# The gates' clock pins (6 fF each) would slow the leaf buffers' parent net after the tree has
# been balanced: with them on it, lane 1's leaves spread by 20 ps and clk skew reached 36 ps at SS.
# Each such parent net therefore gets a sibling of its own driver, beside it and on the same input,
# and the gates hang on the sibling's net, one level above the pins as the leaf buffers are.
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gate_feeds [dict create]
foreach entry $macro_gates {
  lassign $entry macro_pin gate register_pins
  lassign [nearest_leaf_buffer $macro_pin $register_pins] leaf_buffer nearest_distance
  set parent [[$leaf_buffer findITerm A] getNet]
  set parent_driver [[$parent getFirstOutput] getInst]
  if {![string match BUF* [[$parent_driver getMaster] getName]]} {
    error "[$parent getName], the parent of [$leaf_buffer getName], is driven by [$parent_driver getName], no buffer"
  }
  if {![dict exists $gate_feeds [$parent getName]]} {
    set sibling [odb::dbInst_create $block [$parent_driver getMaster] clkbuf_macro_gate_[dict size $gate_feeds]]
    set feed [odb::dbNet_create $block clknet_macro_gate_[dict size $gate_feeds]]
    $feed setSigType CLOCK
    [$sibling findITerm A] connect [[$parent_driver findITerm A] getNet]
    [$sibling findITerm Y] connect $feed
    $sibling setLocation {*}[$parent_driver getLocation]
    $sibling setPlacementStatus PLACED
    puts "[$sibling getName] ([[$sibling getMaster] getName]) beside [$parent_driver getName], the driver of [$parent getName]"
    dict set gate_feeds [$parent getName] $feed
  }
  set parent [dict get $gate_feeds [$parent getName]]
  $gate swapMaster $macro_gate_master
  [$gate findITerm CLK] connect $parent
  $gate setLocation {*}[$leaf_buffer getLocation]
  $gate setPlacementStatus PLACED
  puts [format "%s/%s on %s from %s, beside %s, %.1f um from the pin" [[$macro_pin getInst] getName] \
    [[$macro_pin getMTerm] getName] [$gate getName] [$parent getName] [$leaf_buffer getName] \
    [expr {$nearest_distance / 1000.0}]]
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
