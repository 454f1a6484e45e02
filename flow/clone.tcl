source [file dirname [file normalize [info script]]]/load.tcl

# SPARE CELLS
# Placed before the stitching, so that their flops join the chains by location.
if {[info exists spare_grid]} {
  source $flow_dir/spares.tcl
}

estimate_parasitics -placement

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

proc slack_through {inst} {
  set cell [get_cells [$inst getName]]
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "name==QN || name==D"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Loads behind buffers and inverters, each with its polarity against QN, and the repeaters passed.
proc leaf_loads {net polarity} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set load [$iterm getInst]
    set downstream [output_net $load]
    if {[is_repeater $load] && $downstream ne "NULL" && [llength [$downstream getBTerms]] == 0} {
      set flip [string match INV* [[$load getMaster] getName]]
      lappend leaves {*}[leaf_loads $downstream [expr {$polarity ^ $flip}]]
      lappend leaves [list $load repeater]
    } else {
      lappend leaves [list $iterm $polarity]
    }
  }
  return $leaves
}

proc lane_of_load {iterm} {
  global cell_unit
  set name [[$iterm getInst] getName]
  return [lane_of_unit [expr {[info exists cell_unit($name)] ? $cell_unit($name) : ""}]]
}

# LOAD GROUPS
assign_units $block
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set lanes_seen {}
  foreach leaf [leaf_loads $net 0] {
    lassign $leaf iterm polarity
    if {$polarity ne "repeater"} {
      lappend lanes_seen [lane_of_load $iterm]
    }
  }
  set lanes_seen [lsort -unique $lanes_seen]
  if {[llength [lsearch -all -inline -not $lanes_seen -1]] >= 2} {
    lappend candidates $inst
  }
}
puts "registers that feed more than one lane: [llength $candidates]"

# CLONES
# Each lane group gets its own copy with a fresh repeater-free net, and an inverter where the
# loads want Q. The old buffers and inverters of the net are removed.
proc hang_loads {driver_inst net_name leaves inverter} {
  global block
  set qn_net [odb::dbNet_create $block $net_name]
  [$driver_inst findITerm QN] connect $qn_net
  set q_net "NULL"
  foreach leaf $leaves {
    lassign $leaf iterm polarity
    if {$polarity == 1 && $q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "${net_name}_q"]
      set inv [odb::dbInst_create $block $inverter "${net_name}_inv"]
      [$inv findITerm A] connect $qn_net
      [$inv findITerm Y] connect $q_net
      $inv setLocation {*}[centroid [lmap leaf $leaves {lindex $leaf 0}]]
      $inv setPlacementStatus PLACED
    }
    $iterm disconnect
    $iterm connect [expr {$polarity == 1 ? $q_net : $qn_net}]
  }
}

# A copy moves from its register towards its loads until the slack on either side of it is even,
# counting a buffered wire at a fixed delay for each micron.
proc toward_loads {inst loads data_slack load_slack} {
  global clone_wire_delay dbu
  lassign [$inst getLocation] x0 y0
  lassign [centroid $loads] x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$length <= 0} {
    return [list $x0 $y0]
  }
  set shift [expr {($data_slack - $load_slack) / (2.0 * $clone_wire_delay)}]
  set share [expr {max(0.0, min(1.0, $shift / $length))}]
  return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
}

proc pin_slack {inst pin} {
  set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$pin"] slack_max]
  return [expr {$slack eq "" ? 1e6 : $slack}]
}

set cloned {}
foreach inst $candidates {
  set before([$inst getName]) [slack_through $inst]
  set slack_d($inst) [pin_slack $inst D]
  set slack_q($inst) [pin_slack $inst QN]
}
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
foreach inst $candidates {
  set net [[$inst findITerm QN] getNet]
  array unset load_group
  set repeaters {}
  foreach leaf [leaf_loads $net 0] {
    lassign $leaf iterm polarity
    if {$polarity eq "repeater"} {
      lappend repeaters $iterm
      continue
    }
    set lane [lane_of_load $iterm]
    lappend load_group([expr {$lane >= 0 ? $lane : "other"}]) $leaf
  }
  set lane_groups [lsort [lsearch -all -inline -not [array names load_group] other]]
  if {[llength $lane_groups] < 2} {
    continue
  }

  # The register keeps its loads outside the lanes, else the nearest lane.
  if {[info exists load_group(other)]} {
    set keep other
  } else {
    lassign [$inst getLocation] reg_x reg_y
    set keep ""
    set best 1e18
    foreach lane $lane_groups {
      lassign [centroid [lmap leaf $load_group($lane) {lindex $leaf 0}]] load_x load_y
      set distance [expr {abs($load_x - $reg_x) + abs($load_y - $reg_y)}]
      if {$distance < $best} {
        set best $distance
        set keep $lane
      }
    }
  }

  set base [$net getName]
  set shift_loads [lsearch -all -inline [$net getITerms] *]
  set shift_loads [lmap iterm $shift_loads {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
  foreach repeater $repeaters {
    set repeater_net [output_net $repeater]
    odb::dbInst_destroy $repeater
    if {$repeater_net ne "NULL"} {
      odb::dbNet_destroy $repeater_net
    }
  }
  [$inst findITerm QN] disconnect
  odb::dbNet_destroy $net
  hang_loads $inst $base $load_group($keep) $inverter
  foreach iterm $shift_loads {
    $iterm connect [[$inst findITerm QN] getNet]
  }

  set data_slack $slack_d($inst)
  set load_slack $slack_q($inst)
  set copies {}
  foreach lane $lane_groups {
    if {$lane eq $keep} {
      continue
    }
    set copy_name "[$inst getName]_lane$lane"
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    foreach pin {D CLK SE SI} {
      set pin_net [[$inst findITerm $pin] getNet]
      if {$pin_net ne "NULL"} {
        [$copy findITerm $pin] connect $pin_net
      }
    }
    set loads [lmap leaf $load_group($lane) {lindex $leaf 0}]
    $copy setLocation {*}[toward_loads $inst $loads $data_slack $load_slack]
    $copy setPlacementStatus PLACED
    hang_loads $copy "${base}_lane$lane" $load_group($lane) $inverter
    lappend copies $copy_name $lane [llength $loads]
  }
  set kept [expr {$keep eq "other" ? "other" : "lane$keep"}]
  lappend cloned [list [$inst getName] $kept [llength $load_group($keep)] $copies]
}

# SCAN CHAINS
# Stitched once the copies stand near their loads, so that every flop of the final netlist,
# copies included, is on a chain.
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_enable.tcl

# LEGALIZE AND TIME
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

set copies_total 0
set clone_list {}
foreach entry $cloned {
  lassign $entry name kept kept_loads copies
  set worst [slack_through [$block findInst $name]]
  foreach {copy_name lane loads} $copies {
    set worst [expr {min($worst, [slack_through [$block findInst $copy_name]])}]
    incr copies_total
  }
  lappend clone_list [list $name "$kept:$kept_loads" $before($name) $worst $copies]
}
set report [open $report_dir/clone_list.tcl w]
puts $report [list set clone_list $clone_list]
close $report
puts "cloned [llength $cloned] registers into $copies_total copies"

write_db $layout_dir/2_2_clone.odb
