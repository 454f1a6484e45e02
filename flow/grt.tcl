set clock_tree_built 1
source [file dirname [file normalize [info script]]]/corners.tcl
set stage grt
source $flow_dir/stage_report.tcl

# GLOBAL ROUTE
# M1 carries the cell pins and is left for pin access. Trunks of the tree keep to the thick
# layers that its estimate assumed.
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer
file delete $report_dir/congestion_grt.rpt $report_dir/congestion_grt_repaired.rpt
global_route -congestion_report_file $report_dir/congestion_grt.rpt -verbose
estimate_parasitics -global_routing
stage_report routed

# REPAIR ON GLOBAL ROUTES
set hold_margin 5
source $flow_dir/repair.tcl
global_route -start_incremental
repair_setup_and_hold $hold_margin
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_repaired.rpt

# The router writes a congestion report only where routes overflow.
if {[file exists $report_dir/congestion_grt_repaired.rpt]} {
  error "global routes overflow after repair, see $report_dir/congestion_grt_repaired.rpt"
}
estimate_parasitics -global_routing
check_placement
stage_report repaired

source $flow_dir/clock_report.tcl

write_guides $report_dir/route.guide
write_db $layout_dir/4_grt.odb
