drc_macro_pins  the sign-off run's DRC and 32 further seeds, which together judge all 315 windows of the die, find 186 M4.S.2 (40 nm spacing) markers at 93 places, every one inside a fakeram7_256x32 or fakeram7_64x21 outline (all 19 pins of each ring macro, all 12 of each taps macro), where the kit's macro abstract puts each M4 signal pin 24 nm from an M4 supply stripe of the same macro and the GDS merge draws the black boxes' LEF pins; none lies outside a macro; the kit's files may not be changed (runs/release-2.0.rst)
mutant_sfb_beat  sign-off mutant 7 (rtl/sfb.sv, the synthesis beat count stepping at phase 9 in place of 11) survives: it moves the beat count only in the two cycles of each beat that have no ring or tap access and ends the last group two cycles early with nothing read, so it changes only the ring and tap address pins while their chip enable is low, which no port shows; the 2.0 bench's check that rxout reads 0 between beats does not catch it (runs/release-2.0.rst)
mutant_coef_pending  sign-off mutant 97 (rtl/lane.sv, lane 2 loading its pending coefficient address in every cycle) survives: a lane's coefficient address cannot change while its read is pending, because the shared address register loads only while the register file is idle, and a read holds the register file in its wait state until the lane answers, also across a register-port reset; make sic4-coef-proof proves this for every lane with free clocks, host inputs and resets, and the 2.0 bench's cut coefficient reads do not catch it (runs/release-2.0.rst)
