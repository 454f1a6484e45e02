source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $::env(THREADS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)
write_db $::env(ODB)
