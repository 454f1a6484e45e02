set flow_dir [file dirname [file normalize [info script]]]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
source $flow_dir/units.tcl
set_thread_count $::env(THREADS)
source $flow_dir/libs.tcl
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

# DESIGN
read_verilog $::env(NETLIST)
link_design driftwood_sic
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# AREA AGAINST THE OUTLINE
set cell_area 0.0
set found_macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set found_macro_area [expr {$found_macro_area + [inst_area $inst]}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
  }
}
puts [format "netlist cell area %.1f um2 (outline derived for %.1f), macros %.1f um2 (%.1f)" \
  $cell_area $netlist_cell_area $found_macro_area $macro_area]
if {abs($found_macro_area - $macro_area) > 1.0} {
  error "macro area [format %.1f $found_macro_area] does not match the $lanes lanes of the settings"
}
set macro_input_count 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk* [[$iterm getMTerm] getName]]} {
      incr macro_input_count
    }
  }
}
puts "macro inputs: $macro_input_count (outline derived for $macro_inputs)"
if {$cell_area > 1.05 * $netlist_cell_area} {
  puts "WARNING: the netlist is over 5% larger than the outline was derived for; derive the rows again"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# COLUMNS FROM CONTENT
# The west strip, the lanes and the centre band take widths in proportion to what they hold, so
# that every column is placed at one density. The band takes what the lanes and the strip leave.
assign_units $block
array set unit_cells {}
array set unit_macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [expr {[info exists cell_unit($name)] ? $cell_unit($name) : "top"}]
  if {[lsearch $band_units $unit] >= 0 || [string match u_cg_* $unit] || $unit eq "top"} {
    set column band
  } elseif {[lsearch $west_units $unit] >= 0 || [string match *sync* $unit]} {
    set column west
  } else {
    set column $unit
  }
  set column_of($name) $column
  foreach kind {unit_cells unit_macros} {
    if {![info exists ${kind}($column)]} {
      set ${kind}($column) 0.0
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set unit_macros($column) [expr {$unit_macros($column) + [inst_area $inst]}]
  } else {
    set unit_cells($column) [expr {$unit_cells($column) + [inst_area $inst]}]
  }
}
set cell_density [expr {$cell_area / ($core_width * $core_height - $found_macro_area)}]
foreach column [lsort [array names unit_cells]] {
  set column_width($column) [expr {($unit_macros($column) + $unit_cells($column) / $cell_density) / $core_height}]
  puts [format "column %-10s cells %8.1f um2, macros %6.1f um2, %6.2f um wide" \
    $column $unit_cells($column) $unit_macros($column) $column_width($column)]
}
proc snap_site {x} {
  global site_width
  return [expr {round($x / $site_width) * $site_width}]
}
set west_width [snap_site $column_width(west)]
set lane_width 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_width [expr {max($lane_width, $column_width(g_lane\[$lane\]))}]
}
set lane_width [expr {floor($lane_width / $site_width) * $site_width}]
set west_lanes [expr {$lanes / 2}]
set band_x0 [expr {$west_width + $west_lanes * $lane_width}]
set band_x1 [expr {$core_width - ($lanes - $west_lanes) * $lane_width}]
set band_width [expr {$band_x1 - $band_x0}]
set band_mid [snap_site [expr {($band_x0 + $band_x1) / 2.0}]]
puts [format "west strip %.2f um, lanes %.2f um each, centre band %.2f um (%.0f%% of %.2f)" \
  $west_width $lane_width $band_width [expr {100 * $band_width / $core_width}] $core_width]

proc lane_x0 {index} {
  global west_width lane_width west_lanes band_x1
  if {$index < $west_lanes} {
    return [expr {$west_width + $index * $lane_width}]
  }
  return [expr {$band_x1 + ($index - $west_lanes) * $lane_width}]
}

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# MACROS
# Pins are on M4 at the left edge, so R0 faces them west and MY east, always towards the owner's logic.
# The receive ring stands one ring width east of the transmit ring, because the two overlap in y.
set ring_width [expr {double([[[ord::get_db] findMaster fakeram7_256x32] getWidth]) / $dbu}]
proc place_flush {inst x top_or_bottom orientation} {
  global core_height dbu
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  # A macro flush north sits on a multiple of the M4 pitch, less than one pitch below the edge, so
  # that its M4 pins lie on the router's tracks.
  global m4_pitch
  set y [expr {$top_or_bottom eq "north" ? floor(($core_height - $height) / $m4_pitch + 1e-6) * $m4_pitch : 0.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set placed_macros 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set unit [unit_of_name $name]
  set lane [lane_of_unit $unit]
  if {$lane >= 0} {
    set x0 [lane_x0 $lane]
    set x1 [expr {$x0 + $lane_width}]
    set west [expr {$lane < $west_lanes}]
    switch $master {
      fakeregfile_64x64 {
        if {$west} {
          place_flush $inst $x0 north MY
        } else {
          place_flush $inst [expr {$x1 - $width}] north R0
        }
      }
      fakeram7_64x28 {
        if {$west} {
          place_flush $inst [expr {$x1 - $width}] north R0
        } else {
          place_flush $inst $x0 north MY
        }
      }
      default { error "unexpected macro $master in lane $lane ($name)" }
    }
  } else {
    switch "$unit $master" {
      "u_afb_tx fakeram7_256x32" { place_flush $inst $band_x0 north MY }
      "u_afb_tx fakeram7_64x21" { place_flush $inst [expr {$band_x1 - $width}] north R0 }
      "u_afb_rx fakeram7_256x32" { place_flush $inst [snap_site [expr {$band_x0 + $ring_width + 2 * $macro_halo}]] south MY }
      "u_afb_rx fakeram7_64x21" { place_flush $inst [expr {$band_mid - $width}] south R0 }
      "u_sfb fakeram7_256x32" { place_flush $inst [expr {$band_x1 - $width}] south R0 }
      "u_sfb fakeram7_64x21" { place_flush $inst $band_mid south MY }
      default { error "unexpected macro $master in $unit ($name)" }
    }
  }
  incr placed_macros
}
if {$placed_macros != 2 * $lanes + 6} {
  error "placed $placed_macros macros, expected [expr {2 * $lanes + 6}]"
}

# REGIONS
# Global placement keeps each lane to its column and the centre units to the band, which leaves
# the west strip to the register port and its synchronizers.
proc add_region {name x0 x1 members} {
  global block dbu core_height
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($core_height * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] cells"
}
array unset column_members
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend column_members($column_of([$inst getName])) $inst
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [lane_x0 $lane]
  add_region lane$lane $x0 [expr {$x0 + $lane_width}] $column_members(g_lane\[$lane\])
}
add_region band $band_x0 $band_x1 $column_members(band)

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set ring_end [expr {$band_x0 + $ring_width + 2 * $macro_halo}]
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$core_height / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [lsearch -all -inline -not [port_names $west_pins] clk] -region left:*
set_io_pin_constraint -pin_names [port_names $north_pins] -region [format "top:%.2f-%.2f" $ring_end [expr {$band_x1 - 8.0}]]
set_io_pin_constraint -pin_names [port_names $south_rx_pins] -region [format "bottom:%.2f-%.2f" [expr {$ring_end + $ring_width}] [expr {$band_mid - 6.0}]]
set_io_pin_constraint -pin_names [port_names $south_tx_pins] -region [format "bottom:%.2f-%.2f" [expr {$band_mid + 6.0}] [expr {$band_x1 - 10.0}]]
place_pins -hor_layers $west_pin_layers -ver_layers $edge_pin_layers -corner_avoidance 2.0 -min_distance $pin_spacing

# A layout that keeps an earlier release's pins puts each signal pin where that release has it, since
# the pin placer follows the netlist and moves them when the logic changes.
if {[info exists pin_plan]} {
  source $flow_dir/$pin_plan
  set tech [ord::get_db_tech]
  set planned {}
  foreach entry $pin_places {
    lassign $entry name layer_name x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin plan $pin_plan: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus PLACED
    lappend planned $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $planned [$bterm getName]] < 0} {
      error "pin plan $pin_plan: port [$bterm getName] has no place"
    }
  }
  puts "pin plan: [llength $planned] pins placed from $pin_plan"
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# POWER GRID
source $flow_dir/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/1_floorplan.odb
