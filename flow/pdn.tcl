add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
if {[info exists m6_band_straps]} {
  foreach strap $m6_band_straps {
    lassign $strap net offset
    add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $offset -number_of_straps 1 \
      -nets $net
  }
}
if {[info exists m8_sets]} {
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
    -offset $m8_offset -number_of_straps $m8_sets
} else {
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset 2.0
}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The M6 to M9 stack takes one column of V6 bars, 340 nm by 80 nm apart. The default array put
# the bars 34 nm apart (V6 spacing is 45 nm) and left M7 pads as wide as the M9 strap, over the
# 640 nm that M7 allows.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 1
# The M8 to M9 mesh keeps this cut pitch, since the default array breaks the V8 spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
if {[info exists macro_m5_cells]} {
  define_pdn_grid -name sram_straps -macro -cells $macro_m5_cells -voltage_domains CORE -halo $macro_grid_halo
  add_pdn_stripe -grid sram_straps -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
  add_pdn_connect -grid sram_straps -layers {M4 M5}
  add_pdn_connect -grid sram_straps -layers {M5 M6}
}

pdngen


# BLOCK PINS
# pdngen also gives the supply pins shapes where the rails and lower straps meet the core edge.
# The block is joined from the M8 and M9 mesh alone, so each pin is made again from those shapes.
foreach supply {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $supply]
  set mesh_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] in {M8 M9}} {
        lappend mesh_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {[llength $mesh_boxes] == 0} {
    error "$supply has no pin shape on M8 or M9"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $mesh_boxes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}
