set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../../flow/corners.tcl
source $::env(ECO_PATCH)
set allowed_layers $::env(ECO_LAYERS)

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    error "the patch names $kind $name, which the database does not have"
  }
  return $object
}

# REWIRING
# Only spare cells take new logic. Every other cell keeps its pins but for the one load pin that
# moves onto the new logic.
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}
# Spare gates and their tie nets are dont_touch, which also bars rewiring: each is lifted for the
# edit and set again after it.
set lost [dict create]
set gained [dict create]
set used_spares {}
set held {}
foreach {inst_name pin net_name} $eco_connect {
  set inst [find_object Inst $inst_name]
  set old [[$inst findITerm $pin] getNet]
  foreach object [list $inst $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}
foreach {inst_name pin net_name} $eco_connect {
  set inst [find_object Inst $inst_name]
  if {[string match spare_* $inst_name]} {
    if {$inst_name ni $used_spares} {
      lappend used_spares $inst_name
    }
  } elseif {![[$inst findITerm $pin] isInputSignal]} {
    error "$inst_name/$pin is an output of a cell that is not a spare"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  set net [find_object Net $net_name]
  $iterm connect $net
  if {$net_name ni $eco_nets} {
    dict lappend gained $net_name "$inst_name $pin"
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# NETS
# A new net is routed whole. A net that lost a pin is ripped up and, if loads remain, routed again.
# A net that gained a pin keeps its wires and gets a branch to each new pin.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [[odb::dbShape_getVia $shape] getTechVia]
      }
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        dict set layers $layer 1
      }
    } else {
      dict set layers [[odb::dbShape_getTechLayer $shape] getName] 1
    }
  }
  return [dict keys $layers]
}

set route_lines {}
foreach name [lsort [dict keys $gained]] {
  if {[dict exists $lost $name]} {
    error "net $name both gains and loses a pin"
  }
  foreach item [dict get $gained $name] {
    lappend route_lines "branch $name $item"
  }
}
foreach name [lsort [dict keys $lost]] {
  set net [$block findNet $name]
  set outside [lmap layer [wire_layers $net] {expr {$layer in $allowed_layers ? [continue] : $layer}}]
  if {[llength $outside] > 0} {
    error "net $name loses a pin but has wires on [join $outside {, }], which must stay"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$loads > 0} {
    lappend route_lines "whole $name"
  } else {
    lappend route_lines "open $name"
  }
}
foreach name $eco_nets {
  lappend route_lines "whole $name"
}

# CHECKS
# No cell may change, and every used spare is a spare gate of one master as before.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
    incr changed
  }
}
if {$changed != 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "$changed cells changed or moved"
}

# OUTPUT
set handle [open $report_dir/route_nets.txt w]
puts $handle [join $route_lines "\n"]
close $handle
set handle [open $report_dir/nets_rerouted.txt w]
puts $handle [join [lsort -unique [lmap line $route_lines {lindex $line 1}]] "\n"]
close $handle
set handle [open $report_dir/spares_used.txt w]
foreach name $used_spares {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set orient [dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FE MYR90 FW} [$inst getOrient]]
  puts $handle [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $orient]
}
close $handle
puts "spares used: [join $used_spares {, }]"
foreach line $route_lines {
  puts "route: $line"
}
write_db $layout_dir/8_1_patched.odb
write_def $layout_dir/patched.def
