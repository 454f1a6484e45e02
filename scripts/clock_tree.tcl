set failures 0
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
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS FF}} {
  error "no corner $corner"
}

# PENDING
set pending_file [open $::env(PENDING)]
set listed {}
foreach line [split [read $pending_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend listed [lindex [split [string trim $line]] 0]
  }
}
close $pending_file

# LIBRARIES
# One corner a session. Each corner's file is found beside the SS one, as the flow finds it,
# because the FF folder holds two releases of some groups.
set macro_masters {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one SS library for $group $vt, found [llength $found]"
    }
    set library [string map [list _SS_ _${corner}_] [lindex $found 0]]
    if {![file exists $library]} {
      error "no $corner library beside [lindex $found 0]"
    }
    read_liberty $library
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# ROUTED LAYOUT
read_db $layout_dir/$::env(FROM_DB)
set clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_spef $layout_dir/$::env(SPEF)

# The derates come off, so that the spread of arrivals is the tree's own skew.
unset_timing_derate

# TREE WALK
# The walk goes from the clock port through buffers, inverters and clock gates. Every other load
# must be a clock pin of a register or macro.
proc walk_tree {clock} {
  set sinks {}
  set tree {}
  set strays {}
  set frontier [get_property $clock sources]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      lappend tree $driver
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend tree $load
        set cell [get_cells -of_objects $load]
        set master [get_property $cell liberty_cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]
            || [get_property $master is_clock_gate]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
        } elseif {[get_property $load is_clock]} {
          lappend sinks $load
        } else {
          lappend strays $load
        }
      }
    }
    set frontier $next
  }
  return [list $sinks $tree $strays]
}

# INSERTION DELAY AND SKEW
# Arrivals are the rising edge's late ones. The early-to-late figure takes the earliest early
# arrival instead, as the latency report does, and is given for comparison only.
set clock_skew_aim 30.0
set lines {}
lappend lines "CORNER $corner"
lappend lines [format "%-8s %6s %9s %9s %9s %9s %14s" clock sinks "min ps" "max ps" "mean ps" "skew ps" "early-late ps"]
set slew_worst 0.0
set slew_pin ""
set skews [dict create]
set extremes {}
foreach clock_name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock [get_clocks $clock_name]
  lassign [walk_tree $clock] sinks tree strays
  foreach pin [lrange $strays 0 4] {
    fail "$clock_name reaches [get_full_name $pin], which is no clock pin"
  }
  if {[llength $sinks] == 0} {
    fail "$clock_name reaches no register or macro"
    continue
  }
  set earliest 1e9
  set latest -1e9
  set early_min 1e9
  set total 0.0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set early_min [expr {min($early_min, [get_property $pin arrival_min_rise])}]
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set total [expr {$total + $arrival}]
  }
  set skew [expr {$latest - $earliest}]
  dict set skews $clock_name $skew
  lappend lines [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f %14.1f" $clock_name [llength $sinks] $earliest $latest \
    [expr {$total / [llength $sinks]}] $skew [expr {$latest - $early_min}]]
  lappend extremes "$clock_name earliest $earliest_pin, latest $latest_pin"
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
}
lappend lines {*}$extremes
lappend lines [format "worst clock slew %.1f ps at %s" $slew_worst $slew_pin]

# REPORT
set report [open $::env(CLOCK_REPORT) a]
foreach line $lines {
  puts $line
  puts $report $line
}
puts $report ""
close $report

# SKEW AIM
if {![dict exists $skews clk]} {
  fail "no skew of clk at $corner"
} else {
  set skew [dict get $skews clk]
  if {$skew <= $clock_skew_aim} {
    pass [format "clk skew %.1f ps at %s, within the %.0f ps aim" $skew $corner $clock_skew_aim]
  } elseif {[lsearch -exact $listed clock_skew] >= 0} {
    puts [format "open: clk skew %.1f ps at %s, over the %.0f ps aim (listed as clock_skew)" $skew $corner $clock_skew_aim]
  } else {
    fail [format "clk skew %.1f ps at %s, over the %.0f ps aim (key clock_skew)" $skew $corner $clock_skew_aim]
  }
}

if {$failures > 0} {
  puts "clock tree $corner: $failures failures"
  exit 1
}
puts "clock tree $corner: all passed"
