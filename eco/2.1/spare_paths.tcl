source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# LIBRARIES AND LAYOUT
# One corner a session, with the parasitics that the sign-off run extracted at that corner.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one SS library for $group $vt, found [llength $found]"
    }
    set library [string map [list _SS_ _${corner}_] [lindex $found 0]]
    if {![file exists $library]} {
      error "no $corner library beside [lindex $found 0]"
    }
    read_liberty $library
  }
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)


# PATHS THROUGH THE USED SPARES
set handle [open $::env(SPARES_USED)]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set name [lindex $line 0]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through [get_cells $name] -path_delay $delay] 0]
    if {$path eq ""} {
      error "no $delay path through $name"
    }
    puts [format "through %-22s %-5s %-2s %-5s slack %7.1f ps  %s -> %s" $name $::env(MODE) $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
