# Setup is repaired with LVT and RVT first, and SLVT is freed only where they leave register
# paths of clk missed. Scan inputs into the register port's flops are left out of that test,
# because no cell can meet them under the estimate. Hold buffers never take SLVT.
proc repair_setup_and_hold {hold_margin} {
  global slvt_cells dont_use
  repair_timing -setup -setup_margin 0
  set wns [worst_slack ss max clk]
  puts [format "setup WNS of clk at SS with LVT and RVT: %.1f ps" $wns]
  if {$wns < 0} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use
    repair_timing -setup -setup_margin 0
    set_dont_use $slvt_cells
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}
