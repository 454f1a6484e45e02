set clock_tree_built 1
source [file dirname [file normalize [info script]]]/corners.tcl
set stage route
source $flow_dir/stage_report.tcl

# DETAILED ROUTE
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer
file delete $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
puts "wiring faults: [check_wiring]"
if {![file exists $report_dir/route_drc.rpt]} {
  error "the router wrote no violation report"
}
set markers 0
foreach line [split [read [open $report_dir/route_drc.rpt]] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
puts "router DRC violations: $markers"

# The extraction drops the router's patches, so the layout is written first.
write_db $layout_dir/5_route.odb
write_def $layout_dir/routed.def

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/routed.spef
}
stage_report extracted
source $flow_dir/clock_report.tcl
