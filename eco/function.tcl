set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../flow/corners.tcl
set stage function_eco
source $flow_dir/stage_report.tcl
source $::env(ECO_PATCH)
set db [ord::get_db]

# START
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
stage_report start

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Names in the patch come from a Verilog netlist, where the database escapes brackets.
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "the patch names $kind $name, which the database does not have"
}

remove_fillers
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer
global_route -start_incremental

# NEW CELLS
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [find_object Net $net_name]
  }
  lappend new_cells $inst
}

# RECONNECTED PINS
set old_nets [dict create]
foreach item $eco_reconnect {
  lassign $item inst_name pin net_name
  if {$inst_name eq ""} {
    error "the patch changes output port $pin, which this script does not rewire"
  }
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set old_nets [$old getName] $old
  }
  $iterm disconnect
  $iterm connect [find_object Net $net_name]
}
puts "cells added: [llength $new_cells], pins reconnected: [llength $eco_reconnect]"

# DEAD LOGIC
# A net left without loads takes its driver with it, back to registers, macros and the tree.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 0
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {![regexp {^(DFF|SDF|ICG|DLL|DHL|TAPCELL|FILLER)} [$master getName]]}]
}

set removed_cells {}
set rerouted [dict create]
set pending [dict values $old_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    dict set rerouted [$net getName] 1
    continue
  }
  if {[llength $drivers] != 1 || ![removable [lindex $drivers 0]]} {
    dict set rerouted [$net getName] 1
    continue
  }
  set driver [lindex $drivers 0]
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend pending $input
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  dict unset rerouted [$net getName]
  odb::dbNet_destroy $net
}
puts "cells removed: [llength $removed_cells] ([join $removed_cells {, }])"

# PLACEMENT
# Each new cell starts at the centre of the cells that it connects, and the legalizer moves only
# the new cells: every start cell is locked.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && ($pass > 0 || [lsearch -exact $new_cells $peer] < 0)} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_cells {
  puts [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# ROUTING
# Only nets whose pins changed lose their wires: those of the new cells and those that lost a load.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [dict size $rerouted] ([join [dict keys $rerouted] {, }])"
global_route -end_incremental

file delete $report_dir/function_eco_drc.rpt
detailed_route -output_drc $report_dir/function_eco_drc.rpt -verbose 1
puts "wiring faults: [check_wiring]"
if {![file exists $report_dir/function_eco_drc.rpt]} {
  error "the router wrote no violation report"
}
set markers 0
foreach line [split [read [open $report_dir/function_eco_drc.rpt]] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
puts "router DRC violations: $markers"

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open != 0} {
  error "$open supply pins are on no net"
}

# START CELLS
set moved 0
set changed_masters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master_name x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    incr changed_masters
  }
}
puts "start cells moved: $moved, resized: $changed_masters"
if {$moved != 0} {
  error "$moved start cells moved"
}

write_db $layout_dir/7_final.odb
write_def $layout_dir/final.def

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/eco.spef
}
stage_report extracted
set report [open $report_dir/function_eco_paths.txt w]
foreach inst $new_cells {
  foreach corner {ss ff} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_cells [$inst getName]] -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        error "no $delay path through [$inst getName] at $corner"
      }
      set line [format "%-8s %-3s %-3s slack %7.1f ps" [$inst getName] $corner $delay [get_property $path slack]]
      puts $line
      puts $report $line
    }
  }
}
close $report
