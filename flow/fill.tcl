set clock_tree_built 1
source [file dirname [file normalize [info script]]]/corners.tcl

# FILLERS
# Plain fillers only, since decaps carry M1 shapes that can break spacing to routed wires.
# Every row is filled, as the design rules ask, and the taps stay where they are.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# SUPPLIES
# Buffers from the ECO and the fillers join the rails here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "supply pins on no net: $open"
if {$open != 0} {
  error "$open supply pins are on no net"
}

set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "fillers: $fillers"

write_db $layout_dir/7_final.odb
write_def $layout_dir/final.def
