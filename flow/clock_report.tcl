# LATENCY AND SKEW BY CORNER
# The derates come off first, so that the spread of latency at one corner is the tree's own skew.
# Nothing is timed after this report.
unset_timing_derate
set clock_report $report_dir/clock_$stage.txt
sta::redirect_file_begin $clock_report
foreach corner {ss ff} {
  puts "CORNER $corner"
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
sta::redirect_file_end
puts [read [open $clock_report]]
