set flow_dir [file dirname [file normalize [info script]]]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
source $flow_dir/units.tcl
set_thread_count $::env(THREADS)
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

# LIBRARIES
# Setup is judged at SS and hold at FF, so both corners stay loaded from the tree on.
# The macros have only a typical view, which serves both.
define_corners ss ff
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
    set slow [lindex $found 0]
    set fast [string map {_SS_ _FF_} $slow]
    if {![file exists $fast]} {
      error "no FF library beside $slow"
    }
    read_liberty -corner ss $slow
    read_liberty -corner ff $fast
  }
}
foreach macro $macro_masters {
  read_liberty -corner ss $platform_dir/lib/NLDM/$macro.lib
  read_liberty -corner ff $platform_dir/lib/NLDM/$macro.lib
}

# DATABASE AND CONSTRAINTS
read_db $layout_dir/$::env(FROM_DB)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire value is an average over thin layers, and the tree runs on M5.
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_dont_use $slvt_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
