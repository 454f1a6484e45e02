final_netlist_equivalence  the equivalence checker gives no answer (exit 2) on the final netlist, against the RTL or against the synthesized netlist, in modes replace and settled, with synthesis and layout stages as hints, with settle ticks, with both resets named, and with the register copies mapped onto their originals from the cloning report (make final-equiv, tools/README.rst), and on the ECO's final netlist against the patched netlist (make eco-final-equiv, search budget used up at 670 s); the synthesized netlist is proved equal to the RTL (make synth-equiv) and the final netlist equal to the synthesized one by the open-tool check (make layout-equiv), which pairs registers by name and starts from zero
clock_skew  clk skew 32.7 ps at SS against the 30 ps aim of the specification (Clocking), 22.3 ps at FF: the gated branches of lane 0 and u_afb_tx start 15 to 18 ps after the others, behind long wires from the free tree to their clock gates, while the tree's own estimate gives 6.8 ps; setup and hold are met at every corner with the tree as built (runs/signoff-04.rst)
drc_macro_pins  eleven DRC seeds beyond the sign-off run's own, which together judge all 297 windows of the 1.1 die, find the 186 M4.S.2 (40 nm spacing) markers of 1.0 and no other, at 93 places, the signal pins of the three fakeram7_256x32 (19 each) and three fakeram7_64x21 (12 each) placements: in the kit's macro abstracts each of these M4 signal pins (x 0 to 0.024 um) shares its track with an M4 supply stripe that starts at 0.048 um, and the GDS merge draws the black boxes' LEF pins, so the macro's own pin and stripe stand 24 nm apart; the kit's files may not be changed, and stock blocks show none because their macro cells are empty (runs/release-1.1.rst)
