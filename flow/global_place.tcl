source [file dirname [file normalize [info script]]]/load.tcl

# GLOBAL PLACEMENT
# The column regions of the floorplan guide this placement alone. They are dropped once the cells
# stand in their columns, since repair buffers and register copies belong to no region and would
# be pushed out of the fences.
global_placement -timing_driven -density $place_density
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $layout_dir/2_1_global.odb
