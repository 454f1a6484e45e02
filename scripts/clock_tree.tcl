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
# must be a clock pin of a register or macro. Each sink is filed under the last clock gate above
# it, and each gate's clock pin under the cell that drives it and the count of cells above it.
proc walk_tree {clock} {
  set sinks {}
  set tree {}
  set strays {}
  set gate_of [dict create]
  set gate_inputs [dict create]
  set depth 0
  set frontier [get_property $clock sources]
  foreach driver $frontier {
    dict set gate_of [get_full_name $driver] ""
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      lappend tree $driver
      set gate [dict get $gate_of [get_full_name $driver]]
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
          set branch $gate
          if {[get_property $master is_clock_gate]} {
            set branch [get_full_name $cell]
            dict set gate_inputs $branch [list $load $driver $depth]
          }
          foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            lappend next $output
            dict set gate_of [get_full_name $output] $branch
          }
        } elseif {[get_property $load is_clock]} {
          lappend sinks $load
          dict set gate_of [get_full_name $load] $gate
        } else {
          lappend strays $load
        }
      }
    }
    set frontier $next
    incr depth
  }
  return [list $sinks $tree $strays $gate_of $gate_inputs]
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
set walks [dict create]
foreach clock_name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock [get_clocks $clock_name]
  set walk [walk_tree $clock]
  dict set walks $clock_name $walk
  lassign $walk sinks tree strays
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

# BRANCHES
# A branch is the set of sinks behind one clock gate, or, for sinks behind no gate, those of one
# top-level instance. Cells counts the buffers between the port and a gate. The feed is the last
# stretch of the free tree, from the cell that drives a gate's clock pin to that pin, and the
# offset is the distance of that pin from the centre of the box around its sinks' clock pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc pin_center {pin} {
  if {[catch {get_cells -of_objects $pin}]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
dict for {clock_name walk} $walks {
  lassign $walk sinks tree strays gate_of gate_inputs
  set branches [dict create]
  foreach pin $sinks {
    set gate [dict get $gate_of [get_full_name $pin]]
    if {$gate ne ""} {
      set branch $gate
    } else {
      set instance [get_full_name [get_cells -of_objects $pin]]
      set branch "free [expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "top"}]"
    }
    set arrival [get_property $pin arrival_max_rise]
    lassign [pin_center $pin] x y
    if {![dict exists $branches $branch]} {
      dict set branches $branch [list 0 1e9 -1e9 0.0 $x $y $x $y]
    }
    lassign [dict get $branches $branch] count first last total x_min y_min x_max y_max
    dict set branches $branch [list [incr count] [expr {min($first, $arrival)}] [expr {max($last, $arrival)}] \
      [expr {$total + $arrival}] [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] [expr {max($x_max, $x)}] \
      [expr {max($y_max, $y)}]]
  }
  lappend lines "BRANCHES OF $clock_name AT $corner"
  lappend lines [format "%-24s %6s %8s %8s %8s %8s %6s %8s %8s %9s  %s" branch sinks "gate ps" "first ps" \
    "last ps" "mean ps" cells "feed um" "feed ps" "offset um" "fed by"]
  set gates {}
  set free {}
  foreach branch [lsort [dict keys $branches]] {
    if {[dict exists $gate_inputs $branch]} {
      lappend gates $branch
    } else {
      lappend free $branch
    }
  }
  foreach branch [concat $gates $free] {
    lassign [dict get $branches $branch] count first last total x_min y_min x_max y_max
    set mean [expr {$total / $count}]
    if {[dict exists $gate_inputs $branch]} {
      lassign [dict get $gate_inputs $branch] gate_pin driver depth
      set gate_arrival [get_property $gate_pin arrival_max_rise]
      set driver_arrival [get_property $driver arrival_max_rise]
      lassign [pin_center $gate_pin] gate_x gate_y
      lassign [pin_center $driver] driver_x driver_y
      set feed [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / $dbu}]
      set offset [expr {(abs($gate_x - ($x_min + $x_max) / 2) + abs($gate_y - ($y_min + $y_max) / 2)) / $dbu}]
      set driver_cell [expr {[catch {get_cells -of_objects $driver} cell] ? "port" : [get_full_name $cell]}]
      lappend lines [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %6d %8.1f %8.1f %9.1f  %s" $branch $count \
        $gate_arrival $first $last $mean $depth $feed [expr {$gate_arrival - $driver_arrival}] $offset $driver_cell]
    } else {
      lappend lines [format "%-24s %6d %8s %8.1f %8.1f %8.1f" $branch $count - $first $last $mean]
    }
  }
}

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
