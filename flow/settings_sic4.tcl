set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set top_signal_layer M7

# SPARE CELLS
# Groups for metal-only ECOs on a regular grid over the core, added at the start of the clone
# stage. The kit has no two-input mux, so an AO22 with a spare inverter on its select stands in.
# AOI and OAI exist at one size only outside the barred xp sizes, so the group takes the 21 and 22
# forms of each instead of two strengths. Both flops are of the smallest size, because timing
# repair takes a spare SDFHx2 down to x1 (its output is light), and a flop cannot be held by
# dont_touch without stopping the tree builder.
set spare_grid {14 4}                  ;# columns, rows
set spare_gates {
  nand_x1 NAND2x1_ASAP7_75t_R
  nand_x2 NAND2x2_ASAP7_75t_R
  nor_x1 NOR2x1_ASAP7_75t_R
  nor_x2 NOR2x2_ASAP7_75t_R
  inv_x1 INVx1_ASAP7_75t_R
  inv_x2 INVx2_ASAP7_75t_R
  buf_x2 BUFx2_ASAP7_75t_R
  buf_x4 BUFx4_ASAP7_75t_R
  mux_x1 AO22x1_ASAP7_75t_R
  mux_x2 AO22x2_ASAP7_75t_R
  aoi21_x1 AOI21x1_ASAP7_75t_R
  aoi22_x1 AOI22x1_ASAP7_75t_R
  oai21_x1 OAI21x1_ASAP7_75t_R
  oai22_x1 OAI22x1_ASAP7_75t_R
}
set spare_flops {
  flopa_x1 SDFHx1_ASAP7_75t_R
  flopb_x1 SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_loads 20                 ;# input pins on one tie cell
set spare_group_rows 3
set spare_cell_area 132.3              ;# 56 groups of 18 cells, 2.36 um2 each

set lanes 4
set macro_area [expr {$lanes * (8.36 * 28.0 + 14.63 * 6.0) + 3 * (8.36 * 42.0 + 5.51 * 11.2)}]
set netlist_cell_area 13705.2
set placement_growth 1.145
set macro_inputs 925
set hold_buffers_per_input 5
set hold_buffer_area 0.0729
set clock_tree_growth 0.03
set target_utilization 0.63
set aspect_ratio 4.0
set placed_cell_area [expr {$netlist_cell_area * $placement_growth + $spare_cell_area}]
set routed_cell_area [expr {$placed_cell_area + $netlist_cell_area * $clock_tree_growth + $macro_inputs * $hold_buffers_per_input * $hold_buffer_area}]
set core_area [expr {($routed_cell_area + $macro_area) / $target_utilization}]
set core_rows [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set placed_utilization [expr {($placed_cell_area + $macro_area) / ($core_width * $core_height)}]

set band_units {u_afb_tx u_afb_rx u_sfb u_basis u_recip u_seq}
set west_units {u_regport u_regs}
set macro_halo 1.0
set m4_pitch 0.048
set tap_distance 25

set west_pins {clk clk_reg rst_n rst_reg_n reg_* scan_*}
set north_pins {txref_*}
set south_rx_pins {rxin_*}
set south_tx_pins {rxout_*}
set west_pin_layers {M4}
set edge_pin_layers {M7}
set pin_spacing 0.5

set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 2.689
set mesh_width 1.6
set mesh_spacing 2.0
set m8_pitch 19.2
set m9_pitch 10.0
set mesh_cut_pitch 0.114

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set slvt_cells *_SL
set slvt_share_limit 0.25
set place_density 0.68
set setup_goal -34.0

set clone_wire_delay 0.5

set scan_chains 8
set scan_balance 0.05
set scan_flop_masters {SDF* DFF*}
# The reset synchronizers' flops have asynchronous set, which no scan flop of the kit has, and a
# reset synchronizer that shifts would reset the block during shift.
set scan_exempt {u_rst_sync.* u_rst_reg_sync.* u_rst_port_sync.*}
set lockup_master DLLx1_ASAP7_75t_R
set scan_en_fanout 32
set scan_en_buffer BUFx4f_ASAP7_75t_R

# POWER GRID (2.0)
# The SRAMs stand flush with the north and south edges, within a band of the tallest edge macro
# and its halo. There the M6 straps are doubled, half a pitch apart, and the M8 straps are left
# out, because pdngen drops every M6 to M9 stack within 1 um of an M8 strap (M8 wide-metal
# spacing), which had left the SRAMs' own M6 straps without a stack.
set sram_band [expr {11.2 + $macro_halo}]
set m6_edge_clearance 1.2  ;# room for the router between the north pins on M7 and the top strap's stacks
set m6_band_straps {}
foreach {low high} [list 0.0 $sram_band [expr {$core_height - $sram_band}] [expr {$core_height - $m6_edge_clearance}]] {
  set index 0
  for {set y [expr {$m6_offset + $m6_pitch / 4}]} {$y + $m6_width / 2 <= $high} {set y [expr {$y + $m6_pitch / 2}]} {
    if {$y + $m6_width / 2 >= $low} {
      lappend m6_band_straps [list [expr {$index % 2 ? "VDD" : "VSS"}] $y]
    }
    incr index
  }
}
set m8_offset [expr {2.0 + $m8_pitch}]
set m8_sets [expr {int(floor(($core_height - $sram_band - 1.0 - $m8_offset - 2 * $mesh_width - $mesh_spacing) / $m8_pitch)) + 1}]

# Over the small SRAMs and the register files, wide M5 straps of each net 1.2 um apart tap every
# M4 supply pin at most 0.6 um from any point of it. The rings, crossed by seven or eight M6
# straps of each net, keep the 1.x straps and leave M5 free over them. The grid's halo is narrower
# than the placement halo, so that the core M5 straps still reach the rails of the row beside it.
set macro_m5_cells {fakeram7_64x21 fakeram7_64x28 fakeregfile_64x64}
set macro_grid_halo 0.5
set macro_m5_width 0.312
set macro_m5_pitch 1.2
set macro_m5_offset 0.3

# CLOCK TREE
set clock_gate_placement 1  ;# clock gates to the centre of their registers before the tree

# VIEWS
# The abstract covers the outline on every signal layer, with a notch at each pin, so that a change
# that keeps the pins leaves it equal.
set abstract_cover_layers {M1 M2 M3 M4 M5 M6 M7}
