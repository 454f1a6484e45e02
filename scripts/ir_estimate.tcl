set flow_dir [file normalize [file dirname [info script]]/../flow]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]

# Only the LEFs are read. With the Liberty libraries loaded as well, the same resistances gave a
# drop about a thousand times too large.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21} {
  read_lef $platform_dir/lef/$macro.lef
}
set out_dir $::env(OUT)
file mkdir $out_dir
set supply_volts 0.7
set nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : {VDD VSS}}]

read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# The solver reads ohms a square and ohms a cut from the technology layers, which the kit's LEF
# leaves empty. They come from the platform's per-micron figures (kilohms) at minimum width, with
# M8 and M9 as the floorplan sets them.
set stream [open $platform_dir/setRC.tcl]
set rc_lines [split [read $stream] \n]
close $stream
lappend rc_lines "set_layer_rc -layer M8 -resistance 8.4e-3" "set_layer_rc -layer M9 -resistance 8.9e-3"
array set ohms {}
foreach line $rc_lines {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name value]} {
    set width [expr {double([[$tech findLayer $name] getWidth]) / [$tech getDbUnitsPerMicron]}]
    set ohms($name) [expr {1e3 * $value * $width}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name value]} {
    set ohms($name) [expr {1e3 * $value}]
  }
}
foreach name [lsort [array names ohms]] {
  [$tech findLayer $name] setResistance $ohms($name)
}
puts "resistance: [lmap name [lsort [array names ohms]] {format %s=%.3f $name $ohms($name)}]"

# FEED OVER M9 PIN SHAPES
# The sign-off's figure is fed over the highest pin layer alone.
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# INSTANCE POWER
set stream [open $::env(POWER_TSV)]
gets $stream header
set total_column [lsearch [split $header \t] total_w]
array set watts {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set watts([lindex $fields 0]) [lindex $fields $total_column]
}
close $stream
set total(cells) 0.0
set total(macros) 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists watts($name)]} {
    set power $watts($name)
  } else {
    set power 0.0
    incr missing
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
  set total($kind) [expr {$total($kind) + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "power: cells %.2f mW, macros %.2f mW, %d instances without a figure" \
  [expr {1e3 * $total(cells)}] [expr {1e3 * $total(macros)}] $missing]
flush $summary

# SOLVE
# The grid is solved as drawn, then once more for each group of layers in IDEAL (separated by
# semicolons) at a thousandth of their resistance, which shows how much of the drop each carries.
# Every solve reports its worst macro and cell points and the drop at the first solve's worst two.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set groups [concat [list {}] [split [expr {[info exists ::env(IDEAL)] ? $::env(IDEAL) : ""}] ";"]]
foreach supply $nets {
  array unset reference
  foreach group $groups {
    foreach name [array names ohms] {
      set factor [expr {$name in $group ? 1e-3 : 1.0}]
      [$tech findLayer $name] setResistance [expr {$factor * $ohms($name)}]
    }
    set stem [expr {$group eq "" ? $supply : "$supply.[join $group _]"}]
    analyze_power_grid -net $supply -voltage_file $out_dir/$stem.voltage.csv

    set worst(macro) {0.0 none}
    set worst(cell) {0.0 none}
    array unset drop_of
    set stream [open $out_dir/$stem.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] name terminal layer x y volts
      set drop [expr {$supply eq "VDD" ? $supply_volts - $volts : $volts}]
      set drop_of($name) $drop
      set kind [expr {[[[$block findInst $name] getMaster] isBlock] ? "macro" : "cell"}]
      if {$drop > [lindex $worst($kind) 0]} {
        set worst($kind) [list $drop $name "($x, $y)"]
      }
    }
    close $stream
    if {$group eq ""} {
      foreach kind {macro cell} {
        set reference($kind) [lindex $worst($kind) 1]
      }
    }
    set label [expr {$group eq "" ? "as drawn" : "ideal $group"}]
    foreach kind {macro cell} {
      lassign $worst($kind) drop name where
      set at_reference $drop_of($reference($kind))
      puts $summary [format "%s %-22s %-5s worst %6.2f mV (%.3f%%) at %s %s; %6.2f mV at %s" \
        $supply $label $kind [expr {1e3 * $drop}] [expr {100 * $drop / $supply_volts}] $name $where \
        [expr {1e3 * $at_reference}] $reference($kind)]
    }
    flush $summary
  }
}
close $summary
set stream [open $out_dir/summary.txt]
puts [read $stream]
close $stream
