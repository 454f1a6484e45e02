drc_macro_pins  the M4.S.2 (40 nm spacing) markers of 2.0 at 93 fakeram pins stand in 2.1 as they are, every one inside a fakeram7_256x32 or fakeram7_64x21 outline, where the kit's macro abstract puts each M4 signal pin 24 nm from an M4 supply stripe of the same macro and the GDS merge draws the black boxes' LEF pins; 2.1 changes no shape inside a macro, and the four windows whose shapes differ from 2.0 are judged by seeds 1 and 2 with no marker; the kit's files may not be changed (runs/release-2.1.rst)
mutant_sfb_beat  sign-off mutant 7 (rtl/sfb.sv, the synthesis beat count stepping at phase 9 in place of 11) survives in 2.1 as in 2.0: it moves the beat count only in the two cycles of each beat that have no ring or tap access and ends the last group two cycles early with nothing read, so it changes only the ring and tap address pins while their chip enable is low, which no port shows; the bench's check that rxout reads 0 between beats does not catch it (runs/release-2.0.rst)
mutant_coef_pending  sign-off mutant 97 (rtl/lane.sv, lane 2 loading its pending coefficient address in every cycle) survives in 2.1 as in 2.0: a lane's coefficient address cannot change while its read is pending, because the shared address register loads only while the register file is idle, and a read holds the register file in its wait state until the lane answers, also across a register-port reset; make sic4-coef-proof proves this for every lane on the 2.0 RTL, whose lanes and register file 2.1 keeps, and the bench's cut coefficient reads do not catch it (runs/release-2.0.rst)
ir_share_streaming  at streaming power the 2.1 layout is over the block's 1.5% share of the drop: in the streaming window of the workload run (18,088.7 to 26,118.3 ns, where the block draws 150.3 mW against 52.5 mW over the whole run) it gives 2.18% on VDD and 1.82% on VSS (signoff/driftwood_sic4_eco_stream.toml, make eco21-stream); the 2.0 grid that 2.1 keeps was sized at the whole-run power, which make ir-share judges; release 2.2 draws less while streaming and widens the grid's M6 straps (runs/release-2.2.rst)
