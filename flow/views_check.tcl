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
  lef { check_lef {*}[lrange $argv 1 end] }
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
