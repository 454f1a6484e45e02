source [file dirname [file normalize [info script]]]/views_load.tcl

# PORTS
# The port list is written for the checks of every view.
set ports [open $views_dir/ports.txt w]
foreach bterm [$block getBTerms] {
  puts $ports "[$bterm getName] [string tolower [$bterm getSigType]] [string tolower [$bterm getIoType]]"
}
close $ports

# ABSTRACT
if {[info exists abstract_cover_layers]} {
  source $flow_dir/views_cover.tcl
} else {
  write_abstract_lef $views_dir/driftwood_sic.lef
}

# NETLISTS
# Taps and decaps carry no logic and have no timing or simulation view, so they stay out of the
# plain netlist and are kept in the one with supplies, which serves layout-versus-schematic.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $views_dir/driftwood_sic.v

# The macros' clock buffers from the tree stage reach the rails only in the fill stage, so they
# are joined here, in memory and by the same rule, before the netlist with supplies is written.
proc open_supply_pins {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  return $open
}
set open [open_supply_pins $block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "supply pins joined: [expr {$open - [open_supply_pins $block]}] of $open"
write_verilog -include_pwr_gnd $views_dir/driftwood_sic_pg.v

# CONSTRAINTS
# The port delays name a reference register pin in place of the helper's call, so the file
# stands alone.
write_sdc -digits 4 $views_dir/driftwood_sic.sdc

# PARASITICS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/driftwood_sic.spef
foreach corner $corners {
  read_spef -corner $corner $views_dir/driftwood_sic.spef
}

# SLACK
# The written constraints are read back in a session of their own, and must give these slacks.
set slacks [open $views_dir/slack.txt w]
foreach line [corner_slacks] {
  puts "worst slack $line"
  puts $slacks $line
}
close $slacks
