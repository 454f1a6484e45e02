set failures 0
set misses {}
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok:   $message"
}

set flow_dir [file normalize [file dirname [info script]]/../flow]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
set_thread_count $::env(THREADS)
set layout_dir $::env(LAYOUT_DIR)

# PENDING
# A miss passes only where the pending list names its key, and an unread list is an error.
set pending_file [open $::env(PENDING)]
set listed {}
foreach line [split [read $pending_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend listed [lindex [split [string trim $line]] 0]
  }
}
close $pending_file

# LIBRARIES
# Only the SS corner is loaded, so every slack below is the slow one.
source $flow_dir/libs.tcl

# ROUTED LAYOUT
read_db $layout_dir/$::env(FROM_DB)
set clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_spef $layout_dir/$::env(SPEF)
set block [ord::get_db_block]

# MAC STAGE ENDPOINTS
# Stage K ends at the fmac_s<K> registers of a lane, so each register's D pin is one endpoint of it.
array set endpoints {}
array set worst {}
set unconstrained 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane\.(.*\.)?fmac_s([0-9]+)_} $name -> lane -> stage]} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==D"]
  if {$pin eq ""} {
    fail "$name has no D pin"
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e6} {
    incr unconstrained
    continue
  }
  incr endpoints($lane,$stage)
  if {![info exists worst($lane,$stage)] || $slack < $worst($lane,$stage)} {
    set worst($lane,$stage) $slack
  }
}
if {$unconstrained > 0} {
  fail "$unconstrained MAC stage registers have no setup check"
}

set lanes_found [lsort -integer -unique [lmap key [array names worst] {lindex [split $key ,] 0}]]
set stages_found [lsort -integer -unique [lmap key [array names worst] {lindex [split $key ,] 1}]]
if {[llength $lanes_found] != $lanes} {
  fail "MAC stage registers found in [llength $lanes_found] lanes, expected $lanes"
}
if {[llength $stages_found] < 2} {
  fail "MAC stages found: [llength $stages_found], so no spread can be taken"
}

# TABLE
puts [format "%-5s %-6s %10s %14s" lane stage endpoints "worst setup"]
foreach lane $lanes_found {
  foreach stage $stages_found {
    if {![info exists worst($lane,$stage)]} {
      fail "lane $lane has no fmac_s${stage} registers"
      continue
    }
    puts [format "%-5s %-6s %10d %11.1f ps" $lane s$stage $endpoints($lane,$stage) $worst($lane,$stage)]
  }
}

# SPREAD BY LANE
set stage_balance_limit 50.0
foreach lane $lanes_found {
  set slacks [lmap key [array names worst $lane,*] {set worst($key)}]
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  if {$spread <= $stage_balance_limit} {
    pass [format "lane %s stage spread %.1f ps, within %.0f ps" $lane $spread $stage_balance_limit]
    continue
  }
  set message [format "lane %s stage spread %.1f ps, over %.0f ps" $lane $spread $stage_balance_limit]
  lappend misses stage_balance
  if {[lsearch -exact $listed stage_balance] >= 0} {
    puts "open: $message (listed as stage_balance)"
  } else {
    fail "$message (key stage_balance)"
  }
}
if {[lsearch -exact $listed stage_balance] >= 0 && [llength $misses] == 0} {
  puts "note: stage_balance is listed but nothing fails under it; remove the row"
}

if {$failures > 0} {
  puts "stage balance: $failures failures"
  exit 1
}
puts "stage balance: all passed"
