source [file dirname [file normalize [info script]]]/load.tcl

# PORT BUFFERS
# Every switching port meets a buffer of its own. buffer_ports passes by scan_en, which is held by
# case analysis, so its tree gets a root buffer here. The clocks get theirs from the tree.
buffer_ports -inputs -outputs
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
estimate_parasitics -placement

# SLVT is freed only when LVT and RVT leave the goal missed.
proc worst_setup_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
}

set wns [worst_setup_slack]
puts [format "placed WNS with LVT and RVT: %.1f ps" $wns]
if {$wns < $setup_goal} {
  unset_dont_use $slvt_cells
  set_dont_use $dont_use
  repair_timing -setup -setup_margin $setup_goal
  detailed_placement
  estimate_parasitics -placement
}
check_placement

# REPORTS
set wns [worst_setup_slack]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set cells 0
set slvt 0
set cell_area 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_total [expr {$macro_total + [inst_area $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [inst_area $inst]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
set core_total [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set summary [open $layout_dir/place_summary.txt w]
puts $summary [format "setup WNS at SS   %.1f ps (goal %.1f)" $wns $setup_goal]
puts $summary [format "setup TNS at SS   %.1f ps" $tns]
puts $summary [format "cells             %d" $cells]
puts $summary [format "SLVT cells        %d (%.1f%%, limit %.0f%%)" $slvt [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_limit}]]
puts $summary [format "cell area         %.1f um2" $cell_area]
puts $summary [format "utilization       %.1f%% (cells, taps and macros over %.1f um2)" \
  [expr {100 * ($cell_area + $macro_total) / $core_total}] $core_total]
close $summary
puts [read [open $layout_dir/place_summary.txt]]

source $flow_dir/path_report.tcl

# DENSITY MAP
# Cell area over free area in square bins of twenty rows, macros counted as full.
set bin [expr {round(20 * $row_height * $dbu)}]
set columns [expr {int(ceil(double([$die dx]) / $bin))}]
set rows [expr {int(ceil(double([$die dy]) / $bin))}]
array unset bin_area
set macro_list {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set column [expr {min($columns - 1, (([$box xMin] + [$box xMax]) / 2) / $bin)}]
  set row [expr {min($rows - 1, (([$box yMin] + [$box yMax]) / 2) / $bin)}]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_list $inst
    continue
  }
  set bin_area($column,$row) [expr {[info exists bin_area($column,$row)] ? $bin_area($column,$row) + [inst_area $inst] : [inst_area $inst]}]
}
set map [open $layout_dir/density_map.txt w]
puts $map "density in percent, [format %.2f [expr {double($bin) / $dbu}]] um bins, north row first; ## is a macro"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$column * $bin}]
    set y0 [expr {$row * $bin}]
    set free [expr {double($bin) * $bin}]
    foreach macro $macro_list {
      set box [$macro getBBox]
      set dx [expr {min($x0 + $bin, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y0 + $bin, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy}]
      }
    }
    set area [expr {[info exists bin_area($column,$row)] ? $bin_area($column,$row) : 0.0}]
    if {$free < 0.25 * $bin * $bin} {
      append line " ##"
    } else {
      append line [format " %2d" [expr {min(99, round(100 * $area * $dbu * $dbu / $free))}]]
    }
  }
  puts $map $line
}
close $map

# SUPPLY PINS
# Scan twins, copies and repair buffers came after the grid, so their supply
# pins are joined here by the rules that the grid stored.
global_connect

write_db $layout_dir/2_place.odb
write_def $layout_dir/placed.def
