source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $::env(THREADS)
read_db $::env(PATCHED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# WIRES OF THE CHANGED NETS
# Only the changed nets take their wires from the splice, one path a line. Every other net keeps
# the wires of the 2.0 database as they are, with their non-default rules, which a DEF read loses
# for extraction.
proc layer_of {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return $layer
}

proc end_net {} {
  global encoder name paths
  if {$name ne ""} {
    odb::dbWireEncoder_end $encoder
    puts "wires: $name, $paths paths"
  }
}

set encoder [odb::new_dbWireEncoder]
set name ""
set paths 0
set handle [open $::env(WIRES)]
foreach path [split [read $handle] "\n"] {
  if {[string trim $path] eq ""} {
    continue
  }
  if {[regexp {^net (\S+)$} $path -> next]} {
    end_net
    set name $next
    set paths 0
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
    continue
  }
  if {$name eq ""} {
    error "a path before the first net: $path"
  }
  if {[regexp {^(M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$} $path -> layer x0 y0 x1 y1]} {
    odb::dbWireEncoder_newPath $encoder [layer_of $layer] ROUTED
    odb::dbWireEncoder_addPoint $encoder $x0 $y0
    odb::dbWireEncoder_addPoint $encoder [expr {$x1 eq "*" ? $x0 : $x1}] [expr {$y1 eq "*" ? $y0 : $y1}]
  } elseif {[regexp {^(M\d) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $path -> layer x y dx0 dy0 dx1 dy1]} {
    odb::dbWireEncoder_newPath $encoder [layer_of $layer] ROUTED
    odb::dbWireEncoder_addPoint $encoder $x $y
    odb::dbWireEncoder_addRect $encoder $dx0 $dy0 $dx1 $dy1
  } elseif {[regexp {^(M\d) \( (-?\d+) (-?\d+) \) (\S+)$} $path -> layer x y via_name]} {
    odb::dbWireEncoder_newPath $encoder [layer_of $layer] ROUTED
    odb::dbWireEncoder_addPoint $encoder $x $y
    if {[set via [$tech findVia $via_name]] ne "NULL"} {
      odb::dbWireEncoder_addTechVia $encoder $via
    } elseif {[set via [$block findVia $via_name]] ne "NULL"} {
      odb::dbWireEncoder_addVia $encoder $via
    } else {
      error "net $name: no via $via_name"
    }
  } else {
    error "net $name: path '$path' has a form that this script does not read"
  }
  incr paths
}
close $handle
end_net

write_db $::env(ODB)
write_def $::env(DEF)
