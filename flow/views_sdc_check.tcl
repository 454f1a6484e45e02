source [file dirname [file normalize [info script]]]/views_load.tcl

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner $views_dir/driftwood_sic.spef
}

# SLACK AGAINST THE FUNCTIONAL CONSTRAINTS
set reference [open $views_dir/slack.txt r]
set expected [split [string trim [read $reference]] "\n"]
close $reference
set found [corner_slacks]
foreach want $expected got $found {
  puts "worst slack $got, with the functional constraints [lindex $want 2]"
  if {[lrange $want 0 1] ne [lrange $got 0 1] || abs([lindex $want 2] - [lindex $got 2]) > 0.01} {
    error "the written constraints time the block otherwise than the functional ones"
  }
}
