proc worst_slack {corner delay {group ""}} {
  set options [expr {$group eq "" ? {} : [list -path_group $group]}]
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack {*}$options] 0]
  if {$path eq ""} {
    error "no $delay path at $corner"
  }
  return [get_property $path slack]
}

# One line a step, added to the stage's summary. Setup is also given for clk alone, since the
# scan inputs into the register port's flops cannot meet their bound under the estimate.
file delete $report_dir/timing_$stage.txt

proc stage_report {step} {
  global block report_dir stage slvt_cells slvt_share_limit
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match $slvt_cells [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  set line [format "%-6s %-9s setup WNS SS %6.1f (clk %6.1f)  TNS SS %8.1f  hold WNS SS %6.1f  FF %6.1f  cells %6d  SLVT %5.1f%%" \
    $stage $step [worst_slack ss max] [worst_slack ss max clk] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [worst_slack ss min] [worst_slack ff min] $cells [expr {100 * $share}]]
  puts $line
  set summary [open $report_dir/timing_$stage.txt a]
  puts $summary $line
  close $summary
  if {$share > $slvt_share_limit} {
    error [format "SLVT cells are %.1f%% of all, over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
  }
}
