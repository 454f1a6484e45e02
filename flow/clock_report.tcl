# LATENCY AND SKEW BY CORNER
set clock_report $report_dir/clock_$stage.txt
sta::redirect_file_begin $clock_report
foreach corner {ss ff} {
  puts "CORNER $corner"
  report_clock_latency -corner $corner -include_internal_latency
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
sta::redirect_file_end
puts [read [open $clock_report]]
