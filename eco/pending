final_netlist_equivalence  the equivalence checker gives no answer (exit 2) on the final netlist, against the RTL or against the synthesized netlist, in modes replace and settled, with synthesis and layout stages as hints, with settle ticks, with both resets named, and with the register copies mapped onto their originals from the cloning report (make final-equiv, tools/README.rst), and on the ECO's final netlist against the patched netlist (make eco-final-equiv, search budget used up at 670 s); the synthesized netlist is proved equal to the RTL (make synth-equiv) and the final netlist equal to the synthesized one by the open-tool check (make layout-equiv), which pairs registers by name and starts from zero
clock_skew  clk skew 32.7 ps at SS against the 30 ps aim of the specification (Clocking), 22.3 ps at FF: the gated branches of lane 0 and u_afb_tx start 15 to 18 ps after the others, behind long wires from the free tree to their clock gates, while the tree's own estimate gives 6.8 ps; setup and hold are met at every corner with the tree as built (runs/signoff-04.rst)
drc_macro_pins  DRC windows beyond the 60 of a sign-off run, drawn with further seeds, find M4.S.2 (40 nm spacing) markers at the signal pins of all six fakeram macro placements checked: in the kit's macro abstracts each M4 signal pin (x 0 to 0.024 um) shares its track with an M4 supply stripe that starts at 0.048 um, and the GDS merge draws the black boxes' LEF pins, so the macro's own pin and stripe stand 24 nm apart; the kit's files may not be changed, and stock blocks show none because their macro cells are empty (runs/release-1.1.rst)
