source [file dirname [file normalize [info script]]]/settings_sic4.tcl

# POWER GRID (2.2)
# At streaming power the 2.0 grid leaves the block over its 1.5% share of the drop. The SRAMs at the
# north and south edges draw their current along the M6 straps to the M6 to M9 stacks, and M6 held
# 8 of the 11 mV at the worst of them, the synthesis filterbank's taps macro: the straps get the
# next width of the M6 width table. The core M5 strap 0.53 um east of lane 1's register file fell
# inside the 0.5 um halo of the macro grid and stopped short of the macro, so the grid's halo is
# narrowed to 0.3 um, which keeps every core strap that does not touch a macro.
set m6_width 0.416
set macro_grid_halo 0.3

# PINS (2.2)
# The pins stay where 2.0 and 2.1 have them (flow/pins_2.0.tcl, written from the 2.0 final DEF).
set pin_plan pins_2.0.tcl
