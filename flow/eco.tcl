set clock_tree_built 1
source [file dirname [file normalize [info script]]]/corners.tcl
set stage eco
source $flow_dir/stage_report.tcl

# ROUTED PARASITICS
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/routed.spef
}
stage_report routed

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# SETUP AND HOLD REPAIR
# Cells are resized in place first, and buffers or SLVT come in only where sizing leaves clk
# paths missed. Cell moves stay off, because every move would tear up routed wires.
remove_fillers
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence size,swap
puts [format "setup WNS of clk at SS after sizing: %.1f ps" [worst_slack ss max clk]]
if {[worst_slack ss max clk] < 0} {
  repair_timing -setup -setup_margin 0 -sequence size,swap,buffer,unbuffer
}
if {[worst_slack ss max clk] < 0} {
  unset_dont_use $slvt_cells
  set_dont_use $dont_use
  repair_timing -setup -setup_margin 0 -sequence size,swap,vt_swap
  set_dont_use $slvt_cells
}
# Hold is repaired up to the margin, since the extraction here has come out a few ps from
# sign-off's at FF.
set hold_margin 5
if {[worst_slack ss min] < $hold_margin || [worst_slack ff min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# LEGALIZE CHANGED CELLS
# Unchanged cells are locked, so the legalizer moves only new and resized ones.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]
      || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "changed cells: [llength $changed]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# INCREMENTAL ROUTE
# Nets on a changed cell lose their wires, so the router takes them up again from new guides.
# A buffering pass that was taken back has already stripped the wires of the nets it tried,
# and the router wires those again too.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouted nets: [dict size $touched]"
global_route -end_incremental

file delete $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "wiring faults: [check_wiring]"
if {![file exists $report_dir/eco_drc.rpt]} {
  error "the router wrote no violation report"
}
set markers 0
foreach line [split [read [open $report_dir/eco_drc.rpt]] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
puts "router DRC violations: $markers"

write_db $layout_dir/6_eco.odb
write_def $layout_dir/eco.def

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/eco.spef
}
stage_report extracted
puts [format "setup WNS FF %.1f ps" [worst_slack ff max]]
