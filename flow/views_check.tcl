# FILES AND PORTS
proc fail {message} {
  puts stderr "views check: $message"
  exit 1
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "$path was not written"
  }
  if {[file size $path] == 0} {
    fail "$path is empty"
  }
}

proc read_text {path} {
  require_file $path
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc read_ports {path} {
  set ports [dict create signal {} supply {}]
  foreach line [split [read_text $path] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line name type
    dict lappend ports [expr {$type eq "signal" ? "signal" : "supply"}] $name
  }
  if {[llength [dict get $ports signal]] == 0} {
    fail "no signal ports in $path"
  }
  return $ports
}

proc compare_names {what expected found} {
  set missing [lmap name $expected { if {$name in $found} continue; set name }]
  set extra [lmap name $found { if {$name in $expected} continue; set name }]
  if {[llength $missing]} {
    fail "$what lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    fail "$what has [llength $extra] ports that the database lacks: [lrange $extra 0 9]"
  }
}

# Returns the text from the brace that opens after index start to the brace that closes it.
proc braced_group {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $index]
        }
      }
    }
  }
  fail "unbalanced braces after character $start"
}

# LEF
proc check_lef {path ports_path} {
  set ports [read_ports $ports_path]
  set text [read_text $path]
  set begin [string first "\nMACRO driftwood_sic\n" $text]
  set end [string first "\nEND driftwood_sic\n" $text]
  if {$begin < 0 || $end < $begin} {
    fail "$path has no MACRO driftwood_sic"
  }
  set macro [string range $text $begin $end]
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $macro -> width height]} {
    fail "$path gives the macro no SIZE"
  }
  set pins [lmap {match name} [regexp -all -inline {\n  PIN (\S+)} $macro] { set name }]
  compare_names "$path" [concat [dict get $ports signal] [dict get $ports supply]] $pins
  set obstruction [string first "\n  OBS" $macro]
  if {$obstruction < 0} {
    fail "$path has no obstructions"
  }
  set layers [lsort -unique [lmap {match name} \
    [regexp -all -inline {LAYER (\S+) ;} [string range $macro $obstruction end]] { set name }]]
  foreach metal {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$metal ni $layers} {
      fail "$path has no obstruction on $metal"
    }
  }
  puts [format "lef: macro %s x %s um, %d pins, obstructions on %s, %d bytes" $width $height \
    [llength $pins] [join $layers " "] [file size $path]]
  if {[info exists ::abstract_cover_layers]} {
    check_lef_cover $macro $width $height $::abstract_cover_layers $::tech_lef
  }
}

# COVERED ABSTRACT
# Returns the largest spacing that the technology LEF asks on a layer, which is what a wire beside
# a wide obstruction needs.
proc layer_spacing {tech_path layer} {
  set text [read_text $tech_path]
  if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer\n" $text -> body]} {
    fail "$tech_path has no layer $layer"
  }
  set spacings [lmap {match value} [regexp -all -inline {\mSPACING\s+([0-9.]+)} $body] { set value }]
  foreach {match table} [regexp -all -inline {SPACINGTABLE([^;]*);} $body] {
    foreach row [lrange [regexp -all -inline {WIDTH[^A-Z]*} $table] 0 end] {
      lappend spacings {*}[lrange [regexp -all -inline {[0-9.]+} $row] 1 end]
    }
  }
  if {[llength $spacings] == 0} {
    fail "$tech_path gives $layer no spacing"
  }
  return [tcl::mathfunc::max {*}$spacings]
}

# Rectangles are {layer x1 y1 x2 y2} in nanometres, read from the LAYER and RECT lines of a text.
proc lef_shapes {text} {
  set shapes {}
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+(.*?)\s*;} $line -> values]} {
      if {$layer eq "" || [llength $values] != 4} {
        fail "unreadable obstruction or pin line: $line"
      }
      lappend shapes [list $layer {*}[lmap value $values { expr {round($value * 1000)} }]]
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Every layer named in the settings must be obstructed over the outline except a channel at each
# of its pins: the pin grown by the layer's spacing and carried on to the nearest edge. No
# obstruction may reach into a channel.
proc check_lef_cover {macro width height cover_layers tech_path} {
  set outline [list 0 0 [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
  lassign $outline left bottom right top
  set obstruction [string first "\n  OBS" $macro]
  set obstructions [lef_shapes [string range $macro $obstruction end]]
  set pin_bodies {}
  foreach line [split [string range $macro 0 $obstruction] "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set pin_bodies $pin ""
    } elseif {[regexp {^  END } $line]} {
      unset -nocomplain pin
    } elseif {[info exists pin]} {
      dict append pin_bodies $pin "$line\n"
    }
  }
  set channels 0
  foreach layer $cover_layers {
    set spacing [expr {round([layer_spacing $tech_path $layer] * 1000)}]
    set free {}
    foreach {pin body} $pin_bodies {
      foreach shape [lef_shapes $body] {
        if {[lindex $shape 0] ne $layer} {
          continue
        }
        lassign [lrange $shape 1 end] x1 y1 x2 y2
        set edges [list [expr {$x1 - $left}] [expr {$y1 - $bottom}] [expr {$right - $x2}] [expr {$top - $y2}]]
        set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
        set channel [list [expr {max($left, $x1 - $spacing)}] [expr {max($bottom, $y1 - $spacing)}] \
          [expr {min($right, $x2 + $spacing)}] [expr {min($top, $y2 + $spacing)}]]
        lset channel $nearest [lindex $outline $nearest]
        foreach other $obstructions {
          if {[lindex $other 0] eq $layer && [overlaps $channel [lrange $other 1 end]]} {
            fail "pin $pin on $layer has no free access: obstruction [lrange $other 1 end] nm lies within\
              [expr {$spacing / 1000.0}] um of the pin or between it and the edge"
          }
        }
        lappend free $channel
        incr channels
      }
    }

    # Sweep across x: in each slab the obstructions and channels together must span the outline.
    set rects $free
    foreach shape $obstructions {
      if {[lindex $shape 0] eq $layer} {
        lassign [lrange $shape 1 end] x1 y1 x2 y2
        lappend rects [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
          [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
      }
    }
    set xs [list $left $right]
    foreach rect $rects {
      lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique [lmap x $xs { expr {$x >= $left && $x <= $right ? $x : [continue]} }]]
    set rects [lsort -integer -index 0 $rects]
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
      set spans {}
      foreach rect $rects {
        if {[lindex $rect 0] > $x1} {
          break
        }
        if {[lindex $rect 2] >= $x2} {
          lappend spans [list [lindex $rect 1] [lindex $rect 3]]
        }
      }
      set y $bottom
      foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $y} {
          break
        }
        set y [expr {max($y, [lindex $span 1])}]
      }
      if {$y < $top} {
        fail [format "%s is not covered at x = %.3f to %.3f um from y = %.3f um, outside every pin channel" \
          $layer [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
  }
  puts "lef cover: [join $cover_layers { }] covered over the outline but for $channels pin channels"
}

# LIBERTY
# Returns {related_pin timing_type early table first_value} for every table of every timing group
# of a pin. The early groups are the ones with an sdf_cond.
proc liberty_arcs {text pin} {
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    fail "no pin $pin in the model"
  }
  set group [braced_group $text $at]
  set arcs {}
  set start 0
  while {[set at [string first "timing()" $group $start]] >= 0} {
    set timing [braced_group $group $at]
    set start [expr {$at + [string length $timing]}]
    set related ""
    regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related
    regexp {timing_type\s*:\s*(\w+)} $timing -> type
    set early [regexp {sdf_cond} $timing]
    foreach {match table first} [regexp -all -inline {(\w+)\(\w+\)\s*\{\s*values\(\s*"([-0-9.eE+]+)} $timing] {
      lappend arcs [list $related $type $early $table $first]
    }
  }
  return $arcs
}

proc arc_value {arcs related type early table} {
  foreach arc $arcs {
    if {[lrange $arc 0 3] eq [list $related $type $early $table]} {
      return [lindex $arc 4]
    }
  }
  fail "no $table of a $type arc from $related (early $early) in the model"
}

proc check_lib {path ports_path} {
  set ports [read_ports $ports_path]
  set text [read_text $path]
  if {![regexp {cell\s*\(\s*"?driftwood_sic"?\s*\)} $text]} {
    fail "$path has no cell driftwood_sic"
  }
  set unit unknown
  regexp {time_unit\s*:\s*"([^"]+)"} $text -> unit
  set pins [lmap {match name} [regexp -all -inline {(?n)^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] { set name }]
  set supplies [lmap {match name} [regexp -all -inline {pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $text] { set name }]
  compare_names "$path (pins)" [dict get $ports signal] $pins
  compare_names "$path (supply pins)" [dict get $ports supply] $supplies
  set clock [liberty_arcs $text clk]
  set output [liberty_arcs $text rxout_tvalid]
  set input [liberty_arcs $text rxin_tvalid]
  set register [liberty_arcs $text {reg_rdata[0]}]
  puts [format "lib: %s, %d pins, %d bytes, time unit %s, at the tables' first point:" \
    [file tail $path] [llength $pins] [file size $path] $unit]
  puts [format "  clk insertion            %8.2f late, %8.2f early" \
    [arc_value $clock "" max_clock_tree_path 0 cell_rise] [arc_value $clock "" min_clock_tree_path 0 cell_rise]]
  puts [format "  clk to rxout_tvalid      %8.2f late, %8.2f early (rise)" \
    [arc_value $output clk rising_edge 0 cell_rise] [arc_value $output clk rising_edge 1 cell_rise]]
  puts [format "  rxin_tvalid setup, hold  %8.2f, %8.2f (rise)" \
    [arc_value $input clk setup_rising 0 rise_constraint] [arc_value $input clk hold_rising 0 rise_constraint]]
  puts [format "  clk_reg to reg_rdata\[0\] %8.2f late (rise)" \
    [arc_value $register clk_reg rising_edge 0 cell_rise]]
}

# A fast model with the slow corner's clock-to-output shows corners mixed in one session.
proc check_corners {slow_path fast_path} {
  set slow [liberty_arcs [read_text $slow_path] rxout_tvalid]
  set fast [liberty_arcs [read_text $fast_path] rxout_tvalid]
  foreach early {0 1} {
    foreach table {cell_rise cell_fall} {
      set ss [arc_value $slow clk rising_edge $early $table]
      set ff [arc_value $fast clk rising_edge $early $table]
      puts [format "corners: clk to rxout_tvalid %s %s  SS %8.2f  FF %8.2f" \
        [expr {$early ? "early" : "late "}] $table $ss $ff]
      if {$ff >= $ss} {
        fail "clk to rxout_tvalid $table is $ff at FF against $ss at SS, so the corners were mixed"
      }
    }
  }
}

# NETLIST
proc check_verilog {path ports_path with_supplies} {
  set ports [read_ports $ports_path]
  set text [read_text $path]
  if {[regexp -all {(?n)^module driftwood_sic\s*\(} $text] != 1} {
    fail "$path has no single module driftwood_sic"
  }
  if {![regexp {(?n)^endmodule} $text]} {
    fail "$path has no endmodule"
  }
  set declared {}
  foreach {match msb lsb name} [regexp -all -inline {(?n)^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
    if {$msb eq ""} {
      lappend declared $name
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend declared "$name\[$bit\]"
    }
  }
  set expected [dict get $ports signal]
  if {$with_supplies} {
    lappend expected {*}[dict get $ports supply]
  }
  compare_names $path $expected $declared
  set instances [regexp -all {(?n)^\s*[A-Za-z]\w*\s+\S+\s*\(\.} $text]
  set physical [regexp -all {(?n)^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(} $text]
  if {!$with_supplies && $physical > 0} {
    fail "$path holds $physical tap, filler or decap cells"
  }
  if {$with_supplies} {
    set unpowered {}
    foreach statement [split $text ";"] {
      if {![regexp {^\s*[A-Za-z]\w*\s+(\S+)\s*\(\.} $statement -> instance]} {
        continue
      }
      foreach supply [dict get $ports supply] {
        if {![string match "*($supply)*" $statement]} {
          lappend unpowered $instance
          break
        }
      }
    }
    if {[llength $unpowered]} {
      fail "$path has [llength $unpowered] instances off a supply net: [lrange $unpowered 0 4]"
    }
  }
  puts [format "verilog: %s, %d ports, %d instances (%d tap, filler or decap), %d bytes" \
    [file tail $path] [llength $declared] $instances $physical [file size $path]]
}

# CONSTRAINTS
proc check_sdc {path} {
  set text [read_text $path]
  foreach clock {clk clk_reg} {
    if {![regexp "create_clock -name $clock " $text]} {
      fail "$path creates no clock $clock"
    }
  }
  if {[regexp {(?n)^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    fail "$path still calls the helper of the functional constraints"
  }
  set delays [regexp -all {(?n)^set_(?:input|output)_delay } $text]
  set references [llength [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]]
  if {$delays == 0} {
    fail "$path sets no port delays"
  }
  puts [format "sdc: %d port delays on %d reference pins, %d bytes" $delays $references [file size $path]]
}

proc check_model_sdc {path} {
  set text [read_text $path]
  if {[regexp {set_driving_cell} $text]} {
    fail "$path still sets a driving cell"
  }
  if {![regexp {create_clock} $text]} {
    fail "$path creates no clock"
  }
  puts "model sdc: no driving cells, [file size $path] bytes"
}

# PARASITICS
proc check_spef {path} {
  require_file $path
  set channel [open $path r]
  gets $channel first
  set design ""
  set unit ""
  set nets 0
  set total 0.0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
      set total [expr {$total + [lindex $line 2]}]
    } elseif {$nets == 0} {
      regexp {^\*DESIGN "([^"]+)"} $line -> design
      regexp {^\*C_UNIT (.+)$} $line -> unit
    }
  }
  close $channel
  if {![string match {\*SPEF*} $first] || $design ne "driftwood_sic" || $nets == 0} {
    fail "$path is no SPEF of driftwood_sic with nets (design '$design', $nets nets)"
  }
  puts [format "spef: %d nets, %.3f of total capacitance (unit %s), %d bytes" $nets $total $unit [file size $path]]
}

# LAYOUT
proc check_gds {path} {
  require_file $path
  set channel [open $path rb]
  set header [read $channel 4]
  close $channel
  if {$header ne "\x00\x06\x00\x02"} {
    fail "$path does not begin with a GDSII header record"
  }
  puts [format "gds: %d bytes" [file size $path]]
}

# CHECK
lassign $argv kind
switch -- $kind {
  lef {
    source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "[file dirname [file normalize [info script]]]/settings.tcl"}]
    set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    check_lef {*}[lrange $argv 1 end]
  }
  lib { check_lib {*}[lrange $argv 1 end] }
  corners { check_corners {*}[lrange $argv 1 end] }
  verilog { check_verilog {*}[lrange $argv 1 end] 0 }
  verilog_pg { check_verilog {*}[lrange $argv 1 end] 1 }
  sdc { check_sdc {*}[lrange $argv 1 end] }
  model_sdc { check_model_sdc {*}[lrange $argv 1 end] }
  spef { check_spef {*}[lrange $argv 1 end] }
  gds { check_gds {*}[lrange $argv 1 end] }
  default { fail "unknown check '$kind'" }
}
