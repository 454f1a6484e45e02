# COVERED ABSTRACT
# Each layer in abstract_cover_layers is obstructed over the whole outline but for a notch at each
# pin on it, and the implant layers over the whole outline, so the abstract no longer follows the
# block's wires and cells. Other layers keep the shapes that write_abstract_lef gives them.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# A cover is a wide shape, so a wire in the notch needs the layer's spacing to wide metal.
proc notch_spacing {layer} {
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [expr {max($spacing, [$layer findV55Spacing 1000000000 1000000000])}]
  }
  return $spacing
}

# NOTCHES
# A notch holds the pin with that spacing around it and runs on to the nearest edge of the outline.
lassign $outline left bottom right top
set notches [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $abstract_cover_layers} {
        continue
      }
      set spacing [notch_spacing $layer]
      set edges [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {$right - [$box xMax]}] [expr {$top - [$box yMax]}]]
      set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
      set notch [list [expr {max($left, [$box xMin] - $spacing)}] [expr {max($bottom, [$box yMin] - $spacing)}] \
        [expr {min($right, [$box xMax] + $spacing)}] [expr {min($top, [$box yMax] + $spacing)}]]
      lset notch $nearest [lindex $outline $nearest]
      dict lappend notches [$layer getName] $notch
    }
  }
}

# COVER
# The outline less the notches, cut into slabs across x; consecutive slabs with the same free
# spans merge into one rectangle.
proc cover_slabs {outline holes} {
  lassign $outline left bottom right top
  set xs [list $left $right]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set previous {}
  set start $left
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 <= $x1 && $hx2 >= $x2} {
        lappend spans [list $hy1 $hy2]
      }
    }
    set covered {}
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend covered [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} {
      lappend covered [list $y $top]
    }
    if {$covered ne $previous} {
      foreach span $previous {
        lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
      }
      set previous $covered
      set start $x1
    }
  }
  foreach span $previous {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

# Slabs across y are the same cut on swapped coordinates. The cut with fewer rectangles is kept.
proc cover_rects {outline holes} {
  set across_x [cover_slabs $outline $holes]
  set swapped [lmap hole $holes { lassign $hole x1 y1 x2 y2; list $y1 $x1 $y2 $x2 }]
  lassign $outline x1 y1 x2 y2
  set across_y [lmap rect [cover_slabs [list $y1 $x1 $y2 $x2] $swapped] {
    lassign $rect y1 x1 y2 x2
    list $x1 $y1 $x2 $y2
  }]
  return [expr {[llength $across_y] < [llength $across_x] ? $across_y : $across_x}]
}

proc lef_rect {rect dbu} {
  return "     RECT  [join [lmap value $rect { format %.10g [expr {double($value) / $dbu}] }] { }] ;"
}

# ABSTRACT
set written $views_dir/driftwood_sic_shapes.lef
write_abstract_lef $written
set channel [open $written r]
set lines [split [read -nonewline $channel] "\n"]
close $channel
file delete $written

set begin [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $begin $lines "  END"]
if {$begin < 0 || $end < 0 || [lindex $lines $end+1] ne "END driftwood_sic"} {
  error "no obstruction section at the end of the macro in the written abstract"
}
set shapes [dict create]
set shape_layer ""
foreach line [lrange $lines $begin+1 $end-1] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> shape_layer]} {
    dict set shapes $shape_layer {}
  } elseif {$shape_layer ne ""} {
    dict lappend shapes $shape_layer $line
  } else {
    error "obstruction line before any layer: $line"
  }
}

set dbu [$block getDbUnitsPerMicron]
set obstructions {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name in $abstract_cover_layers} {
    if {[$layer getType] ne "ROUTING"} {
      error "abstract_cover_layers names $name, which is no routing layer"
    }
    set rects [cover_rects $outline [expr {[dict exists $notches $name] ? [dict get $notches $name] : {}}]]
  } elseif {[$layer getType] eq "IMPLANT" && [dict exists $shapes $name]} {
    set rects [list $outline]
  } elseif {[dict exists $shapes $name]} {
    lappend obstructions "    LAYER $name ;" {*}[dict get $shapes $name]
    continue
  } else {
    continue
  }
  lappend obstructions "    LAYER $name ;" {*}[lmap rect $rects { lef_rect $rect $dbu }]
}
foreach name $abstract_cover_layers {
  if {[$tech findLayer $name] eq "NULL"} {
    error "abstract_cover_layers names $name, which the technology lacks"
  }
}

set channel [open $views_dir/driftwood_sic.lef w]
puts $channel [join [concat [lrange $lines 0 $begin] $obstructions [lrange $lines $end end]] "\n"]
close $channel
puts "abstract: [llength $abstract_cover_layers] layers covered, [llength [concat {*}[dict values $notches]]] pin notches"
