set flow_dir [file dirname [file normalize [info script]]]
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set macro_masters {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21}

# LIBRARIES
# The FF file is the SS one renamed, as in the layout stages, because the kit holds two FF
# versions of some groups and a glob would take both.
define_corners {*}$corners
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one SS library for $group $vt, found [llength $found]"
    }
    foreach corner $corners {
      set file [string map [list _SS_ _[string toupper $corner]_] [lindex $found 0]]
      if {![file exists $file]} {
        error "no [string toupper $corner] library for $group $vt: $file"
      }
      read_liberty -corner $corner $file
    }
  }
}

# The macros have only a typical view, and it serves every corner.
foreach macro $macro_masters {
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# DATABASE
if {![file exists $::env(VIEWS_DB)]} {
  error "no database $::env(VIEWS_DB)"
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
      error "macro [$master getName] has no timing view in this script"
    }
  }
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# SLACK
proc worst_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $delay path at $corner"
  }
  return [get_property $path slack]
}

proc corner_slacks {} {
  global corners
  set slacks {}
  foreach corner $corners {
    foreach delay {max min} {
      lappend slacks "$corner $delay [format %.2f [worst_slack $corner $delay]]"
    }
  }
  return $slacks
}
