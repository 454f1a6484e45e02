source [file dirname [file normalize [info script]]]/views_load.tcl

# Each model is written with its own corner alone. With two loaded, a fast model has been seen to
# take the slow clock-to-output, which hides hold misses at the top.
if {[llength $corners] != 1} {
  error "a timing model needs exactly one corner, got: $corners"
}
set corner [lindex $corners 0]

# PARASITICS
read_spef -corner $corner $views_dir/driftwood_sic.spef

# MODEL
report_checks -corner $corner -path_delay max -to [get_ports rxout_tvalid] -format full_clock_expanded
write_timing_model -corner $corner -library_name driftwood_sic_$corner -cell_name driftwood_sic \
  $views_dir/driftwood_sic_$corner.lib
