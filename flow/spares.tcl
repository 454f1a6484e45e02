lassign $spare_grid spare_columns spare_rows
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_en_net eq "NULL"} {
  error "spare flops need the clk and scan_en nets"
}

# GROUP CONTENT
# Each tie cell stands in front of the cells whose inputs it holds, and the row is then folded
# into spare_group_rows rows of about equal width.
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set tie_master [[ord::get_db] findMaster $spare_tie]
set content {}
set tie_count 0
set tie_loads $spare_tie_loads
foreach {label master_name} [concat $spare_gates $spare_flops] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare master $master_name"
  }
  set is_flop [expr {[lsearch -exact $spare_flops $label] >= 0}]
  set tied [expr {$is_flop ? {D} : [signal_pins $master INPUT]}]
  if {$tie_loads + [llength $tied] > $spare_tie_loads} {
    lappend content [list tie$tie_count $tie_master {} 0]
    incr tie_count
    set tie_loads 0
  }
  incr tie_loads [llength $tied]
  lappend content [list $label $master $tied $is_flop]
}

set group_width 0
foreach entry $content {
  incr group_width [[lindex $entry 1] getWidth]
}
set row_width [expr {int(ceil(double($group_width) / $spare_group_rows))}]
set offsets {}
set x 0
set y 0
foreach entry $content {
  set width [[lindex $entry 1] getWidth]
  if {$x > 0 && $x + $width > $row_width} {
    set x 0
    incr y $row_dbu
  }
  lappend offsets [list $x $y]
  incr x $width
}
set group_height [expr {$y + $row_dbu}]
set footprint_x [expr {$row_width / 2 + $site_dbu}]
set footprint_y [expr {$group_height / 2 + $row_dbu}]

# GROUP LOCATIONS
# A grid point whose group would touch a macro or its halo moves to the nearest clear spot
# within its own grid cell.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc clear_of_macros {x y} {
  global keepouts footprint_x footprint_y core
  if {$x - $footprint_x < [$core xMin] || $x + $footprint_x > [$core xMax]
      || $y - $footprint_y < [$core yMin] || $y + $footprint_y > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $footprint_x > $x0 && $x - $footprint_x < $x1 && $y + $footprint_y > $y0 && $y - $footprint_y < $y1} {
      return 0
    }
  }
  return 1
}

set step [expr {2 * $row_dbu}]
set reach_x [expr {int($pitch_x / 2 / $step)}]
set reach_y [expr {int($pitch_y / 2 / $step)}]
set moves {}
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    lappend moves [list [expr {$i * $i + $j * $j}] [expr {$i * $step}] [expr {$j * $step}]]
  }
}
set moves [lsort -integer -index 0 $moves]

set groups {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set grid_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set grid_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set placed 0
    foreach move $moves {
      lassign $move -> dx dy
      if {[clear_of_macros [expr {$grid_x + $dx}] [expr {$grid_y + $dy}]]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no room for spare group at column $column, row $row"
    }
    lappend groups [list [format c%02dr%d $column $row] $grid_x $grid_y [expr {$grid_x + $dx}] [expr {$grid_y + $dy}]]
  }
}

# CELLS
# Gates and tie cells are dont_touch, so that repair and buffer removal keep them. The flops stay
# free, because the tree builder must move their clock pins from the root net to a leaf.
array unset master_count
set tie_nets {}
foreach group $groups {
  lassign $group name grid_x grid_y x y
  set x0 [expr {($x - $row_width / 2) / $site_dbu * $site_dbu}]
  set y0 [expr {($y - $group_height / 2) / $row_dbu * $row_dbu}]
  set tie_net "NULL"
  foreach entry $content offset $offsets {
    lassign $entry label master tied is_flop
    set inst [odb::dbInst_create $block $master spare_${name}_$label]
    $inst setLocation [expr {$x0 + [lindex $offset 0]}] [expr {$y0 + [lindex $offset 1]}]
    $inst setPlacementStatus PLACED
    incr master_count([$master getName])
    if {[$master getName] eq $spare_tie} {
      # The net must not share the tie cell's name, since Verilog readers refuse a net and a cell
      # of one name.
      set tie_net [odb::dbNet_create $block spare_${name}_[string map {tie low} $label]]
      [$inst findITerm [signal_pins $master OUTPUT]] connect $tie_net
      lappend tie_nets $tie_net
      $inst setDoNotTouch 1
      continue
    }
    foreach pin $tied {
      [$inst findITerm $pin] connect $tie_net
    }
    if {$is_flop} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_en_net
    } else {
      $inst setDoNotTouch 1
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# REPORT
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set spare_total 0
set spare_area 0.0
set report [open $report_dir/spares.txt w]
puts $report "grid $spare_columns $spare_rows pitch [format {%.2f %.2f} [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]"
foreach group $groups {
  lassign $group name grid_x grid_y x y
  puts $report [format "group %s at %.2f %.2f grid %.2f %.2f" $name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($grid_x) / $dbu}] [expr {double($grid_y) / $dbu}]]
}
foreach master_name [lsort [array names master_count]] {
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {$master_count($master_name) * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $report [format "master %s %d %.3f" $master_name $master_count($master_name) $area]
  incr spare_total $master_count($master_name)
  set spare_area [expr {$spare_area + $area}]
}
puts $report [format "total %d groups %d cells %.3f um2 of %d cells" [llength $groups] $spare_total $spare_area $cells]
close $report
puts [format "spare cells: %d groups, %d cells (%.2f%% of %d), %.1f um2" [llength $groups] $spare_total \
  [expr {100.0 * $spare_total / $cells}] $cells $spare_area]
