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
source $flow_dir/units.tcl
set def_file $::env(DEF)
if {![file readable $def_file]} {
  error "cannot read $def_file"
}

# SECTIONS
# A routed DEF is held to the routed size and its supply layers as well.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) == 1}]
set sections {utilization macros pins layers scan slvt spares}
if {[info exists ::env(CHECKS)]} {
  foreach section $::env(CHECKS) {
    if {$section ni $sections} {
      error "no check named $section"
    }
  }
  set sections $::env(CHECKS)
}
proc section {name} {
  global sections
  return [expr {$name in $sections}]
}

# PENDING
# A miss with a key passes only where the pending list names that key.
set pending_path [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$flow_dir/../signoff/pending"}]
set pending_file [open $pending_path]
set listed {}
foreach line [split [read $pending_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend listed [lindex [split [string trim $line]] 0]
  }
}
close $pending_file
proc miss {key message} {
  global listed
  if {$key in $listed} {
    puts "open: $message (listed as $key)"
  } else {
    fail "$message (key $key)"
  }
}

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in $def_file"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# CELLS
# Fillers and decaps (class CORE SPACER) count neither as area nor as cells.
set cell_area 0.0
set macro_total 0.0
set macros {}
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend unplaced $inst
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_total [expr {$macro_total + [inst_area $inst]}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
  }
}
array unset unit_macros
foreach macro $macros {
  lappend unit_macros([unit_of_name [$macro getName]]) $macro
}

# UTILIZATION
# A placed layout is held to the planned placement, and a routed one to the planned routed size,
# which adds the tree and the hold buffers.
if {[section utilization]} {
  foreach inst $unplaced {
    fail "[$inst getName] is not placed"
  }
  set core_total [expr {[um [$die dx]] * [um [$die dy]]}]
  set utilization [expr {($cell_area + $macro_total) / $core_total}]
  if {$routed} {
    set planned [expr {($routed_cell_area + $macro_area) / $core_total}]
    set message [format "routed utilization %.1f%% (planned %.1f%%, target %.0f%%)" \
      [expr {100 * $utilization}] [expr {100 * $planned}] [expr {100 * $target_utilization}]]
  } else {
    set planned $placed_utilization
    set estimate [expr {$utilization + ($routed_cell_area - $placed_cell_area) / $core_total}]
    set message [format "placed utilization %.1f%% (planned %.1f%%), about %.1f%% once the tree and hold buffers are in (target %.0f%%)" \
      [expr {100 * $utilization}] [expr {100 * $planned}] [expr {100 * $estimate}] [expr {100 * $target_utilization}]]
  }
  if {abs($utilization - $planned) > 0.03} {
    fail $message
  } else {
    pass $message
  }
}

# MACROS
if {[section macros]} {
  if {[llength $macros] != 2 * $lanes + 6} {
    fail "[llength $macros] macros, expected [expr {2 * $lanes + 6}]"
  }
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set keepout_hits 0
  set placement_misses 0
  foreach macro $macros {
    set name [string map {\\ {}} [$macro getName]]
    set orient [$macro getOrient]
    set box [$macro getBBox]
    if {$orient ne "R0" && $orient ne "MY"} {
      fail "$name is turned $orient; its pins face the logic only in R0 or MY"
      incr placement_misses
    }
    set north [expr {$die_y1 - [$box yMax] >= 0 && $die_y1 - [$box yMax] < round($m4_pitch * $dbu)}]
    set south [expr {[$box yMin] == 0}]
    set unit [unit_of_name [$macro getName]]
    if {$unit eq "u_afb_rx" || $unit eq "u_sfb"} {
      if {!$south} {
        fail "$name is not flush with the south edge"
        incr placement_misses
      }
    } elseif {!$north} {
      fail "$name is not flush with the north edge"
      incr placement_misses
    }
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr keepout_hits
        if {$keepout_hits <= 5} {
          fail "[$inst getName] lies within $macro_halo um of $name"
        }
      }
    }
  }
  if {$keepout_hits == 0} {
    pass "no cell within $macro_halo um of a macro"
  }
  if {$placement_misses == 0} {
    pass "every macro R0 or MY and flush with its edge"
  }

  # Each unit holds two macros with their pin edges facing each other across its logic.
  foreach unit [array names unit_macros] {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $unit_macros($unit)]
    if {[llength $pair] != 2} {
      fail "$unit has [llength $pair] macros"
      continue
    }
    lassign $pair west east
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "the macro pins of $unit face away from its logic"
    } else {
      pass "macro pins of $unit face its logic"
    }
  }
}

# PINS
proc port_side {bterm} {
  global die_x1 die_y1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= 0} {
        return [list west $layer [$box yMin]]
      } elseif {[$box xMax] >= $die_x1} {
        return [list east $layer [$box yMin]]
      } elseif {[$box yMin] <= 0} {
        return [list south $layer [$box xMin]]
      } elseif {[$box yMax] >= $die_y1} {
        return [list north $layer [$box xMin]]
      }
      return [list inside $layer 0]
    }
  }
  return [list none "" 0]
}
proc macro_span {unit} {
  global unit_macros
  set x0 1e18
  set x1 -1e18
  foreach macro $unit_macros($unit) {
    set x0 [expr {min($x0, [[$macro getBBox] xMin])}]
    set x1 [expr {max($x1, [[$macro getBBox] xMax])}]
  }
  return [list $x0 $x1]
}
if {[section pins]} {
  set groups [list \
    west $west_pins $west_pin_layers {} \
    north $north_pins $edge_pin_layers [macro_span u_afb_tx] \
    south $south_rx_pins $edge_pin_layers [macro_span u_afb_rx] \
    south $south_tx_pins $edge_pin_layers [macro_span u_sfb]]
  foreach {side patterns layers span} $groups {
    set count 0
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
          continue
        }
        incr count
        lassign [port_side $bterm] found layer offset
        if {$found ne $side} {
          fail "port [$bterm getName] is on the $found edge, not $side"
        } elseif {[lsearch $layers $layer] < 0} {
          fail "port [$bterm getName] is on $layer, not on [join $layers {, }]"
        } elseif {[llength $span] == 2 && ($offset < [lindex $span 0] || $offset > [lindex $span 1])} {
          fail "port [$bterm getName] at [format %.2f [um $offset]] um is not over its filterbank"
        }
      }
    }
    if {$count == 0} {
      fail "no port matches $patterns"
    } else {
      pass "$count ports of $patterns on the $side edge"
    }
  }
}

# ROUTING LAYERS
if {[section layers]} {
  set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  set high 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            fail "signal pin [$bterm getName] on [[$box getTechLayer] getName]"
            incr high
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          fail "signal net [$net getName] has wire on [$layer getName]"
          incr high
          break
        }
      }
    }
  }
  if {$high == 0} {
    pass "no signal pin or wire above $top_signal_layer"
  }
  if {$routed} {
    set wired 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wired
      }
    }
    if {$wired == 0} {
      fail "no signal net has a wire, so $def_file is not routed"
    }
  }
}

# SUPPLY LAYERS
# The M8 and M9 mesh carries both supplies and forms their block pins.
if {[section layers] && $routed} {
  set supplies [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}}]
  if {[llength $supplies] != 2} {
    fail "[llength $supplies] supply nets, expected VDD and VSS"
  }
  foreach net $supplies {
    set name [$net getName]
    set wire_layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend wire_layers [[$box getTechLayer] getName]
        }
      }
    }
    set missing [lmap layer {M8 M9} {expr {$layer in $wire_layers ? [continue] : $layer}}]
    if {[llength $missing] > 0} {
      fail "$name has no mesh on [join $missing { and }]"
    } else {
      pass "$name has its mesh on M8 and M9"
    }
    array unset pin_layers
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr pin_layers([[$box getTechLayer] getName])
        }
      }
    }
    set stray {}
    foreach layer [lsort [array names pin_layers]] {
      if {$layer ni {M8 M9}} {
        lappend stray "$pin_layers($layer) on $layer"
      }
    }
    if {[array size pin_layers] == 0} {
      fail "$name has no block pin"
    } elseif {[llength $stray] > 0} {
      miss supply_pins "$name has block pin shapes off the mesh: [join $stray {, }]"
    } else {
      pass "$name block pins only on M8 and M9"
    }
  }
}

# SCAN CHAINS
# Where a scan input feeds several flops, the chain goes on through the one whose output reaches
# further, and a flop that hangs off the chain counts as on no chain. Timing repair can put a clock
# inverter (CKINV) between two flops of a chain.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}
proc scan_successors {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      lappend next $inst
    } elseif {[is_repeater $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend next {*}[scan_successors $output]
      }
    }
  }
  return $next
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [is_repeater $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $name]} {
        return 1
      }
    }
  }
  return 0
}
proc scan_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc continues {inst chain} {
  set net [scan_output $inst]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[reaches_port $net "scan_out\[$chain\]"] || [llength [scan_successors $net]] > 0}]
}
proc is_flop {master} {
  global scan_flop_masters
  foreach pattern $scan_flop_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
proc exempt_from_scan {name} {
  global scan_exempt
  foreach pattern $scan_exempt {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The chain report gives the length that stitching made for each chain.
proc reported_lengths {path} {
  global scan_chains
  if {![file readable $path]} {
    error "cannot read the chain report $path"
  }
  set handle [open $path]
  set lengths [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^chain (\d+) length (\d+) } $line -> chain length] || $chain >= $scan_chains
        || [dict exists $lengths $chain]} {
      error "unexpected line in the chain report: $line"
    }
    dict set lengths $chain $length
  }
  close $handle
  if {[dict size $lengths] != $scan_chains} {
    error "the chain report lists [dict size $lengths] chains, not $scan_chains"
  }
  return $lengths
}

if {[section scan]} {
  if {![info exists ::env(CHAIN_REPORT)]} {
    error "the scan check needs CHAIN_REPORT"
  }
  set reported [reported_lengths $::env(CHAIN_REPORT)]
  set lengths {}
  set chained [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "no scan_in\[$chain\]"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set seen [dict create]
    set ended 0
    set inst ""
    while {!$ended} {
      set onward [lmap inst [scan_successors $net] {expr {[continues $inst $chain] ? $inst : [continue]}}]
      if {[llength $onward] != 1} {
        set after [expr {$inst eq "" ? "scan_in" : [$inst getName]}]
        fail "chain $chain breaks after $length flops, at $after ([llength $onward] onward loads)"
        break
      }
      set inst [lindex $onward 0]
      if {[dict exists $seen [$inst getName]]} {
        fail "chain $chain loops at [$inst getName]"
        break
      }
      dict set seen [$inst getName] 1
      if {[is_flop [[$inst getMaster] getName]]} {
        incr length
        dict set chained [$inst getName] $chain
      }
      set net [scan_output $inst]
      set ended [reaches_port $net "scan_out\[$chain\]"]
    }
    if {$ended} {
      lappend lengths $length
      if {$length != [dict get $reported $chain]} {
        fail "chain $chain has $length flops, the chain report [dict get $reported $chain]"
      }
    }
  }

  # Every flop of the netlist is on a chain, or exempt with a reason in the settings.
  set flops 0
  set exempt 0
  set unchained {}
  foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    if {[dict exists $chained [$inst getName]]} {
      continue
    } elseif {[exempt_from_scan [$inst getName]]} {
      incr exempt
    } else {
      lappend unchained [$inst getName]
    }
  }
  if {[llength $unchained] > 0} {
    fail "[llength $unchained] flops on no chain: [join [lrange $unchained 0 9] {, }]"
  } else {
    pass "all $flops flops on a chain but $exempt exempt ($scan_exempt)"
  }

  if {[llength $lengths] == $scan_chains} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {double($longest - $shortest) / $longest}]
    set message [format "%d chains of %s flops (spread %.2f%%)" $scan_chains \
      [join $lengths " "] [expr {100 * $spread}]]
    if {$spread > $scan_balance} {
      fail $message
    } else {
      pass $message
    }
  }
}

# SPARE CELLS
# The clone stage reports the groups and the cells by master. Every spare gate has each input on a
# tie cell of its group and no output wire. Every spare flop has D tied and a clock that reaches
# clk through buffers alone, so that it hangs on the free tree, and once the tree stands it hangs
# on a leaf. Each cell stays within half a grid pitch of its group. A layout built without spare
# settings holds no cell named spare_. SPARE_CLOCKS names a file for each spare flop's leaf, and
# SPARES_USED the list of spares that a metal-only change rewired.
proc read_spare_report {path} {
  if {![file readable $path]} {
    error "cannot read the spare report $path"
  }
  set handle [open $path]
  set report [dict create groups {} masters {}]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^grid (\d+) (\d+) pitch ([0-9.]+) ([0-9.]+)$} $line -> columns rows pitch_x pitch_y]} {
      dict set report grid [list $columns $rows]
      dict set report pitch [list $pitch_x $pitch_y]
    } elseif {[regexp {^group (c\d+r\d+) at ([0-9.]+) ([0-9.]+) grid [0-9.]+ [0-9.]+$} $line -> name x y]} {
      dict set report groups $name [list $x $y]
    } elseif {[regexp {^master (\S+) (\d+) ([0-9.]+)$} $line -> master count area]} {
      dict set report masters $master $count
    } elseif {[regexp {^total (\d+) groups (\d+) cells ([0-9.]+) um2 of \d+ cells$} $line -> groups cells area]} {
      dict set report total [list $groups $cells $area]
    } else {
      error "unexpected line in the spare report: $line"
    }
  }
  close $handle
  foreach key {grid pitch total} {
    if {![dict exists $report $key]} {
      error "the spare report $path has no $key line"
    }
  }
  return $report
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The clock of a flop traced back to its port: the leaf driver, the levels and any clock gate passed.
proc clock_path {iterm} {
  set net [$iterm getNet]
  set leaf "NULL"
  set levels 0
  set gated 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list [expr {$ports eq "clk" ? "clk" : "none"}] $leaf $levels $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$levels == 0} {
      set leaf $inst
    }
    incr levels
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list none $leaf $levels $gated]
    }
  }
  return [list none $leaf $levels $gated]
}

set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_cells $inst
  }
}
if {[section spares] && ![info exists spare_grid]} {
  if {[llength $spare_cells] > 0} {
    fail "[llength $spare_cells] cells named spare_ but no spare cells in the settings, such as [[lindex $spare_cells 0] getName]"
  } else {
    pass "no spare cells in the settings or the layout"
  }
} elseif {[section spares]} {
  set spare_path [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "[file dirname $def_file]/reports/spares.txt"}]
  set report [read_spare_report $spare_path]
  lassign [dict get $report total] group_total cell_total area_total
  lassign [dict get $report pitch] pitch_x pitch_y
  set spare_faults 0
  proc spare_fault {message} {
    global spare_faults
    incr spare_faults
    if {$spare_faults <= 10} {
      fail $message
    }
  }

  # Report against settings
  lassign $spare_grid columns rows
  if {[dict get $report grid] ne [list $columns $rows] || [dict size [dict get $report groups]] != $columns * $rows
      || $group_total != $columns * $rows} {
    fail "the spare report has [dict size [dict get $report groups]] groups on a [join [dict get $report grid] { x }] grid, the settings $columns x $rows"
  }
  if {abs($area_total - $spare_cell_area) > 0.02 * $spare_cell_area} {
    fail [format "spare cells take %.1f um2, the outline was derived for %.1f" $area_total $spare_cell_area]
  }
  set content [concat $spare_gates $spare_flops]

  # Cells against report
  array unset found_master
  array unset found_label
  array unset group_ties
  foreach inst $spare_cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    incr found_master($master)
    if {![regexp {^spare_(c\d+r\d+)_(\w+)$} $name -> group label] || ![dict exists $report groups $group]} {
      spare_fault "$name is in no reported spare group"
      continue
    }
    set index [lsearch -exact $content $label]
    if {[regexp {^tie\d+$} $label]} {
      set expected $spare_tie
      lappend group_ties($group) $inst
    } elseif {$index >= 0 && $index % 2 == 0} {
      set expected [lindex $content [expr {$index + 1}]]
      incr found_label($group,$label)
    } else {
      spare_fault "$name has a label that the settings do not give"
      continue
    }
    if {$master ne $expected} {
      spare_fault "$name is a $master, the settings give $expected"
    }
    lassign [dict get $report groups $group] group_x group_y
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($x - $group_x) > $pitch_x / 2 || abs($y - $group_y) > $pitch_y / 2} {
      spare_fault [format "%s lies at %.2f %.2f, outside the grid cell of its group at %.2f %.2f" $name $x $y $group_x $group_y]
    }
  }
  foreach master [lsort [array names found_master]] {
    set reported [expr {[dict exists $report masters $master] ? [dict get $report masters $master] : 0}]
    if {$found_master($master) != $reported} {
      spare_fault "$found_master($master) spare $master in the layout, $reported in the report"
    }
  }
  dict for {master count} [dict get $report masters] {
    if {![info exists found_master($master)]} {
      spare_fault "no spare $master in the layout, $count in the report"
    }
  }
  if {[llength $spare_cells] != $cell_total} {
    spare_fault "[llength $spare_cells] spare cells in the layout, $cell_total in the report"
  }
  foreach group [dict keys [dict get $report groups]] {
    foreach {label master} $content {
      if {![info exists found_label($group,$label)] || $found_label($group,$label) != 1} {
        spare_fault "group $group has no single spare_${group}_$label"
      }
    }
    if {![info exists group_ties($group)]} {
      spare_fault "group $group has no tie cell"
    }
  }

  # Used spares
  # A metal-only change lists the spares that it rewired, one NAME MASTER X Y ORIENT a line with the
  # origin in um as the DEF places it. No cell may move, so each listed cell must keep its master,
  # origin and orientation. It is let off the tied inputs and the open output, a listed flop off
  # its tied D alone.
  array unset used_spare
  if {[info exists ::env(SPARES_USED)]} {
    set used_path $::env(SPARES_USED)
    set orients {R0 N R180 S R90 W R270 E MY FN MX FS MXR90 FW MYR90 FE}
    set used_lines {}
    if {[catch {open $used_path} handle]} {
      spare_fault "cannot read the list of used spares $used_path"
    } else {
      set used_lines [split [read $handle] "\n"]
      close $handle
    }
    foreach line $used_lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S+)\s+(-?\d+\.\d{3})\s+(-?\d+\.\d{3})\s+(\S+)$} $line -> name master x y orient]
          || $orient ni [dict values $orients]} {
        spare_fault "$used_path: cannot parse '$line'"
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        spare_fault "$name is listed as a used spare but is not in the layout"
        continue
      }
      if {![regexp {^spare_c\d+r\d+_(\w+)$} $name -> label] || [regexp {^tie\d+$} $label]} {
        spare_fault "$name is listed as a used spare but is no spare gate or flop"
        continue
      }
      if {[info exists used_spare($name)]} {
        spare_fault "$name is listed twice as a used spare"
        continue
      }
      set used_spare($name) 1
      lassign [$inst getLocation] inst_x inst_y
      set placed [format "%s %.3f %.3f %s" [[$inst getMaster] getName] [um $inst_x] [um $inst_y] \
        [dict get $orients [$inst getOrient]]]
      if {$placed ne [format "%s %.3f %.3f %s" $master $x $y $orient]} {
        spare_fault "$name is a $placed in the layout, the list of used spares gives $master $x $y $orient"
      }
    }
  }

  # Ties, open outputs and clocks
  # A used spare needs no tie, but an input left without a net is still a fault.
  set flop_labels [lmap {label master} $spare_flops {set label}]
  set tree_built 0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 1
    }
  }
  set clock_lines {}
  set on_root 0
  set on_leaf 0
  foreach inst $spare_cells {
    set name [$inst getName]
    if {![regexp {^spare_(c\d+r\d+)_(\w+)$} $name -> group label] || [regexp {^tie\d+$} $label]} {
      continue
    }
    set is_flop [expr {$label in $flop_labels}]
    set is_used [info exists used_spare($name)]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {!$is_flop && !$is_used && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          spare_fault "$name/$pin drives a wire"
        }
        continue
      }
      if {($is_flop && $pin ne "D") || $is_used} {
        if {$net eq "NULL"} {
          spare_fault "$name/$pin is open"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie
          || ![string match spare_${group}_tie* [[$driver getInst] getName]]} {
        spare_fault "$name/$pin is not held by a tie cell of group $group"
      }
    }
    if {$is_flop} {
      lassign [clock_path [$inst findITerm CLK]] root leaf levels gated
      set leaf_name [expr {$leaf eq "NULL" ? "clk" : "[$leaf getName] [[$leaf getMaster] getName]"}]
      if {$root ne "clk"} {
        spare_fault "$name is not clocked from clk through buffers and clock gates"
      } elseif {$gated} {
        spare_fault "$name sits behind a clock gate (leaf $leaf_name)"
      } elseif {$levels == 0} {
        incr on_root
      } else {
        incr on_leaf
      }
      set distance 0.0
      if {$leaf ne "NULL"} {
        lassign [$leaf getLocation] leaf_x leaf_y
        lassign [$inst getLocation] flop_x flop_y
        set distance [um [expr {abs($leaf_x - $flop_x) + abs($leaf_y - $flop_y)}]]
      }
      lappend clock_lines [format "%-22s %-44s %6.2f um %d levels %s" $name $leaf_name $distance $levels \
        [expr {$gated ? "gated" : "free"}]]
    }
  }
  if {$tree_built && $on_root > 0} {
    spare_fault "$on_root spare flops hang on the clk port net and on no leaf of the tree"
  }
  if {[info exists ::env(SPARE_CLOCKS)]} {
    set handle [open $::env(SPARE_CLOCKS) w]
    puts $handle [join $clock_lines "\n"]
    close $handle
  }

  if {$spare_faults > 10} {
    fail "[expr {$spare_faults - 10}] more spare cell faults"
  }
  if {$spare_faults == 0} {
    set standard 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr standard
      }
    }
    pass [format "%d spare cells in %d groups on a %d x %d grid, %.2f%% of %d standard cells, %.1f um2; inputs tied, gate outputs open" \
      $cell_total $group_total $columns $rows [expr {100.0 * $cell_total / $standard}] $standard $area_total]
    pass "[expr {$on_root + $on_leaf}] spare flops on the free clk tree ($on_leaf on a leaf, $on_root on the root net before the tree)"
    if {[info exists ::env(SPARES_USED)]} {
      pass "[array size used_spare] spare cells listed as used, each of its listed master, origin and orientation:\
        [lsort [array names used_spare]]"
    }
  }
}

# SLVT SHARE
# Every standard cell is counted but taps, fillers and decaps (LEF class CORE WELLTAP and CORE SPACER).
if {[section slvt]} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match $slvt_cells [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    fail "no standard cells in $def_file"
  } else {
    set share [expr {double($slvt) / $cells}]
    set message [format "SLVT %d of %d standard cells, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100 * $share}] \
      [expr {100 * $slvt_share_limit}]]
    if {$share > $slvt_share_limit} {
      miss slvt_share $message
    } else {
      pass $message
    }
  }
}

if {$failures > 0} {
  puts "layout check: $failures failures"
  exit 1
}
puts "layout check: all passed"
