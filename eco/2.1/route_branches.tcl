source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $::env(THREADS)
set scratch_dir $::env(SCRATCH_DIR)
set margin_um 12.0
set route_layers $::env(ROUTE_LAYERS)

# SCRATCH LAYOUT
# The router moves whatever it may touch, so this session holds every wire near the change as a
# special wire, drops the nets far from it, and leaves only the changed nets to route. Their new
# wiring is spliced into the patched DEF afterwards.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set whole {}
set branches {}
set handle [open $::env(ROUTE_NETS)]
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    whole { lappend whole [lindex $line 1] }
    branch { lappend branches [lrange $line 1 3] }
    open - "" {}
    default { error "unexpected line in the route list: $line" }
  }
}
close $handle

# SHAPES
proc wire_shapes {net} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      set kind techvia
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
        set kind via
      }
      lappend result [list $kind $via {*}[odb::dbShape_getViaXY $shape]]
    } else {
      set box [odb::dbShape_getBox $shape]
      lappend result [list rect [odb::dbShape_getTechLayer $shape] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $result
}

# A branch net's old pins are left out of this session, so its M1 shapes and V1 cuts, which land on
# those pins, would read as shorts to them: only the M2 part of each V1 stays.
proc hold_as_special {net shapes {above_pins 0}} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape -> layer x0 y0 x1 y1
      if {!$above_pins || [$layer getRoutingLevel] > 1} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      continue
    }
    lassign $shape -> via x y
    if {!$above_pins || [[$via getBottomLayer] getRoutingLevel] > 1} {
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    set top [$via getTopLayer]
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $top} {
        odb::dbSBox_create $swire $top [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clamp {value low high} {
  return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

# WINDOW
set xs {}
set ys {}
foreach name $whole {
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
}
foreach branch $branches {
  lassign $branch name inst_name pin
  lassign [iterm_centre [[$block findInst $inst_name] findITerm $pin]] x y
  lappend xs $x
  lappend ys $y
}

# BRANCHES
# A net that gains a pin keeps its wires as they are. In this session they are held, every old pin
# is left out, and a pin on the net's nearest via on a routing layer stands for the net, so that
# the router draws only the branch from there to the new pin. A via, not the middle of a wire, so
# that the branch starts at a point of the old wiring.
set margin [expr {round($margin_um * $dbu)}]
set branch_nets {}
set anchor_lines {}
foreach branch $branches {
  lassign $branch name inst_name pin
  set net [$block findNet $name]
  set target [[$block findInst $inst_name] findITerm $pin]
  lassign [iterm_centre $target] px py
  set best {}
  set shapes [wire_shapes $net]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "rect"} {
      continue
    }
    lassign $shape -> via x y
    set layer [$via getTopLayer]
    if {[$layer getName] ni $route_layers} {
      set layer [$via getBottomLayer]
    }
    if {[$layer getName] ni $route_layers} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $layer $x $y]
    }
  }
  if {$best eq ""} {
    error "net $name has no via on [join $route_layers {, }] to branch from"
  }
  lassign $best distance layer cx cy
  set half [expr {[$layer getWidth] / 2}]
  set bx0 [expr {$cx - $half}]
  set bx1 [expr {$cx + $half}]
  set by0 [expr {$cy - $half}]
  set by1 [expr {$cy + $half}]
  hold_as_special $net $shapes 1
  foreach iterm [$net getITerms] {
    if {$iterm ne $target} {
      $iterm disconnect
    }
  }
  set bterm [odb::dbBTerm_create $net eco_anchor_$name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $bx0 $by0 $bx1 $by1
  $bpin setPlacementStatus PLACED
  lappend branch_nets $name
  lappend xs $cx
  lappend ys $cy
  lappend anchor_lines [format "%s %s/%s from %s at %.3f %.3f, %.3f um from the pin" $name $inst_name $pin \
    [$layer getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {double($distance) / $dbu}]]
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $window wx0 wy0 wx1 wy1
puts [format "window %.2f %.2f %.2f %.2f um" {*}[lmap value $window {expr {double($value) / $dbu}}]]

# HELD AND DROPPED NETS
set held 0
set dropped 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $whole || $name in $branch_nets} {
    continue
  }
  set shapes [wire_shapes $net]
  set inside 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape -> layer x0 y0 x1 y1
    } else {
      lassign $shape -> via x0 y0
      set x1 $x0
      set y1 $y0
    }
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    hold_as_special $net $shapes
    $net setSpecial
    incr held
  } else {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "nets held as special wires: $held, dropped outside the window: $dropped"
foreach line $anchor_lines {
  puts "branch: $line"
}

# ROUTING
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
global_route -verbose
file delete $scratch_dir/drc.rpt
detailed_route -output_drc $scratch_dir/drc.rpt -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer [lindex $route_layers end] -verbose 1
set markers 0
if {[file exists $scratch_dir/drc.rpt]} {
  set handle [open $scratch_dir/drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $handle
}
puts "router DRC violations: $markers"
if {$markers != 0} {
  error "the router left $markers violations"
}

# OUTPUT
# Only the routed nets' regular wires are taken from here.
foreach name [concat $whole $branch_nets] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "net $name was not routed"
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape -> layer x0 y0 x1 y1
      if {$x0 < $wx0 || $x1 > $wx1 || $y0 < $wy0 || $y1 > $wy1} {
        error "net $name has a new wire outside the window"
      }
    }
  }
}
write_def $scratch_dir/routed.def
