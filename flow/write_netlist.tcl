set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DB)

# Taps, fillers and decaps carry no logic and have no simulation model, so they are left out.
set empty_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend empty_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $empty_cells $::env(NETLIST_OUT)
