lassign $argv out_dir threads file_list sdc lanes

set_thread_count $threads

# LIBRARIES
# Cells at SS in LVT and RVT, then the macros, whose Liberty is in ns and pF.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21} {
    read_liberty $lib_dir/$macro.lib
}

# The platform's bars, plus every flop but DFFHQNx1: that one has a scan twin (SDFHx1)
# for the swap after the floorplan, and DFFHQx4 has none. DFFASRHQNx1 stays free for
# the reset synchronizers, the only registers with an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFL* DFFHQx4* DFFHQNx2* DFFHQNx3*}

# DESIGN
set list_file [open $file_list]
set sources [split [string trim [read $list_file]] \n]
close $list_file

if {$lanes ne ""} {
    read_rtl -top driftwood_sic -parameter LANES=$lanes {*}$sources
} else {
    read_rtl -top driftwood_sic {*}$sources
}

# Registers stay as the RTL names them, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated in the RTL, and an always-open one would otherwise go.
set_dont_touch [get_cells -hierarchical *.u_icg]

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt

write_netlist $out_dir/driftwood_sic.v
