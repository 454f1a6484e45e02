set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../../flow/corners.tcl
set stage spare_eco
source $flow_dir/stage_report.tcl

# ROUTE CHECK
# The changed nets are checked with everything around them, in the box that holds their wires.
set changed {}
set handle [open $report_dir/route_nets.txt]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] in {whole branch}} {
    lappend changed [lindex $line 1]
  }
}
close $handle
set box {}
foreach name [lsort -unique $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "net $name has no wires"
  }
  set bounds [$wire getBBox]
  set wire_box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {$box eq ""} {
    set box $wire_box
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $wire_box 0])}] [expr {min([lindex $box 1], [lindex $wire_box 1])}] \
      [expr {max([lindex $box 2], [lindex $wire_box 2])}] [expr {max([lindex $box 3], [lindex $wire_box 3])}]]
  }
}
set margin [expr {round(2.0 * $dbu)}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
drt::check_drc -output_file $report_dir/spare_eco_drc.rpt -box $box
set markers 0
set handle [open $report_dir/spare_eco_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $handle
puts [format "checked box: %.2f %.2f %.2f %.2f um" {*}[lmap value $box {expr {double($value) / $dbu}}]]
puts "router DRC violations: $markers"
puts "wiring faults: [check_wiring]"

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/eco.spef
}
stage_report extracted

set report [open $report_dir/spare_eco_paths.txt w]
set handle [open $report_dir/spares_used.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set name [lindex $line 0]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_cells $name] -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        error "no $delay path through $name at $corner"
      }
      set line [format "%-22s %-3s %-3s slack %7.1f ps  %s -> %s" $name $corner $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $report $line
    }
  }
}
close $handle
close $report
if {$markers != 0} {
  error "$markers violations around the changed nets"
}
