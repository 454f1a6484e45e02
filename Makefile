BUILD ?= build
THREADS ?= 4
LANES ?=

NETLIST = $(BUILD)/synth/driftwood_sic.v
PLACED_DEF ?= $(BUILD)/layout/placed.def
SIGNOFF_CONFIG = signoff/driftwood_sic.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all ci bench early signoff own-signoff-checks clean model-check mutants route-check gds picture

all: signoff views

# FUNCTIONAL ECO (release 1.1)
# The patches in eco/ apply to a copy of the sources under $(ECO_SRC); the 1.0 sources stay as
# they are. The copy is made again only when a patch or a source changes content.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = design.json $(RTL_FILES) $(sort $(wildcard rtl/macro/*.sv tb/*.sv tests/*/*.sv))
ECO_SRC_STAMP = $(ECO_SRC).sha256
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src

eco-src: $(ECO_SRC_STAMP)

$(ECO_SRC_STAMP): FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_SRC)/design.json ]; then rm $@.new; else \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
		cp -r design.json rtl tb tests $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do \
			patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC) $@.new; exit 1; }; \
		done && \
		python3 scripts/eco_design.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json && \
		mv $@.new $@ && echo "eco: sources patched in $(ECO_SRC) ($(words $(ECO_PATCHES)) patches)"; \
	fi

clean::
	rm -rf $(ECO_DIR)

# RELEASE 2.0 DERIVATIVE
# Four lanes on an outline of their own. The sources are the patched copy of release 1.1 with the
# patches in sic4/ on top, and the flow reads flow/settings_sic4.tcl. Every 2.0 target runs the
# 1.x rules in a sub-make whose build folder is $(SIC4_DIR), so that no 1.x result is touched.
SIC4_DIR = $(BUILD)/sic4
SIC4_SRC = $(SIC4_DIR)/src
SIC4_PATCHES = $(sort $(wildcard sic4/*.patch))
SIC4_SRC_STAMP = $(SIC4_SRC).sha256
SIC4_RTL_FILES = $(addprefix $(SIC4_SRC)/,$(RTL_FILES))
SIC4_CONFIG = signoff/driftwood_sic4.toml
SIC4_MAKE = $(MAKE) --no-print-directory BUILD=$(SIC4_DIR) RTL_FILES="$(SIC4_RTL_FILES)" \
	LANES=4 FLOW_SETTINGS=flow/settings_sic4.tcl SIGNOFF_CONFIG=$(SIC4_CONFIG) CHECK_PENDING=sic4/pending

.PHONY: sic4-src

sic4-src: $(SIC4_SRC_STAMP)

$(SIC4_SRC_STAMP): $(ECO_SRC_STAMP) FORCE
	@mkdir -p $(SIC4_DIR)
	@sha256sum $(ECO_SRC_STAMP) $(SIC4_PATCHES) scripts/eco_design.py $(sort $(wildcard tests/cases4/*/*)) > $@.new
	@if cmp -s $@.new $@ && [ -f $(SIC4_SRC)/design.json ]; then rm $@.new; else \
		rm -rf $(SIC4_SRC) && mkdir -p $(SIC4_SRC) && \
		cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(SIC4_SRC)/ && \
		for patch in $(SIC4_PATCHES); do \
			patch -p1 -s -d $(SIC4_SRC) < $$patch || { echo "sic4: $$patch does not apply"; rm -rf $(SIC4_SRC) $@.new; exit 1; }; \
		done && \
		python3 scripts/eco_design.py design.json $(SIC4_SRC) tests/cases4 > $(SIC4_SRC)/design.json && \
		mv $@.new $@ && echo "sic4: sources in $(SIC4_SRC) ($(words $(ECO_PATCHES)) + $(words $(SIC4_PATCHES)) patches)"; \
	fi

clean::
	rm -rf $(SIC4_DIR)

# RELEASE 2.1
# A metal-only ECO on the 2.0 layout: INFO gains the revision field. The patches in eco/2.1/ apply to
# a copy of the 2.0 sources, and the 1.1 patch list (eco/*.patch) does not match them, so the 1.1
# and 2.0 sources stay as they are.
ECO21_DIR = $(BUILD)/eco21
ECO21_SRC = $(ECO21_DIR)/src
ECO21_PATCHES = $(sort $(wildcard eco/2.1/*.patch))
ECO21_SRC_STAMP = $(ECO21_SRC).sha256
ECO21_RTL_FILES = $(addprefix $(ECO21_SRC)/,$(RTL_FILES))
ECO21_CONFIG = signoff/driftwood_sic4_eco.toml
ECO21_PLUSARGS = +test=info
ECO21_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO21_DIR) RTL_FILES="$(ECO21_RTL_FILES)" \
	LANES=4 FLOW_SETTINGS=flow/settings_sic4.tcl SIGNOFF_CONFIG=$(ECO21_CONFIG) CHECK_PENDING=eco/2.1/pending

.PHONY: eco21-src eco21-bench eco21-mutants eco21-synth

eco21-src: $(ECO21_SRC_STAMP)

$(ECO21_SRC_STAMP): $(SIC4_SRC_STAMP) FORCE
	@mkdir -p $(ECO21_DIR)
	@sha256sum $(SIC4_SRC_STAMP) $(ECO21_PATCHES) scripts/eco_design.py > $@.new
	@echo "$(ECO21_PLUSARGS)" >> $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO21_SRC)/design.json ]; then rm $@.new; else \
		rm -rf $(ECO21_SRC) && mkdir -p $(ECO21_SRC) && \
		cp -r $(SIC4_SRC)/rtl $(SIC4_SRC)/tb $(SIC4_SRC)/tests $(ECO21_SRC)/ && \
		for patch in $(ECO21_PATCHES); do \
			patch -p1 -s -d $(ECO21_SRC) < $$patch || { echo "eco21: $$patch does not apply"; rm -rf $(ECO21_SRC) $@.new; exit 1; }; \
		done && \
		python3 scripts/eco_design.py design.json $(ECO21_SRC) tests/cases4 $(ECO21_PLUSARGS) > $(ECO21_SRC)/design.json && \
		mv $@.new $@ && echo "eco21: sources in $(ECO21_SRC) (2.0 sources + $(words $(ECO21_PATCHES)) patches)"; \
	fi

# The 2.1 copy's own benches: the four-state run, the lane counts and the random-start reset.
.PHONY: eco21-sims

eco21-sims: eco21-src
	$(ECO21_MAKE) fourstate FOURSTATE_BENCH=$(ECO21_SRC)/tests/fourstate/fourstate_tb.sv
	$(ECO21_MAKE) lanes LANES_BENCH=$(ECO21_SRC)/tests/lanes/lanes_tb.sv
	for seed in 7 3 11; do $(MAKE) --no-print-directory eco-reset-random ECO_RESET_RTL=2.1 RESET_SEED=$$seed LANES=4 || exit 1; done

eco21-bench: eco21-src
	$(ECO21_MAKE) bench

eco21-mutants: eco21-src
	$(ECO21_MAKE) mutants

clean::
	rm -rf $(ECO21_DIR)

# RELEASE 2.1 WHILE STREAMING
# The power and drop of the 2.1 layout in the streaming window of the workload run, and the power
# by unit and class in that window and over the whole run (of the last 2.1 sign-off run).
ECO21_STREAM_DIR = $(ECO21_DIR)/signoff-stream
ECO21_SIGNOFF_DIR ?= $(BUILD)/signoff/driftwood_sic4_eco

.PHONY: eco21-stream eco21-power-tables

eco21-stream: eco21-gds eco21-final-netlist
	signoff run signoff/driftwood_sic4_eco_stream.toml --only power,ir --out $(ECO21_STREAM_DIR)
	$(MAKE) --no-print-directory eco21-power-tables

eco21-power-tables:
	python3 scripts/power_table.py $(ECO21_STREAM_DIR) $(ECO21_LAYOUT_DIR)/final.v signoff/driftwood_sic4.limits.toml \
		$(ECO21_DIR)/power_window.txt --title "Release 2.1, streaming window"
	if [ -f $(ECO21_SIGNOFF_DIR)/report.json ]; then \
		python3 scripts/power_table.py $(ECO21_SIGNOFF_DIR) $(ECO21_LAYOUT_DIR)/final.v \
			signoff/driftwood_sic4.limits.toml $(ECO21_DIR)/power_whole.txt --title "Release 2.1, whole workload run"; \
	fi

# RELEASE 2.2
# A new layout of the 2.1 function that draws less power while the block streams: each SRAM macro's
# clock runs only in the cycles that clock an access into it, and INFO's REVISION is 2. The patches
# in power/2.2/ apply to a copy of the 2.1 sources, so the 1.x, 2.0 and 2.1 sources stay as they
# are. The outline, the pins and the constraints are those of 2.0, and the flow reads
# flow/settings_sic22.tcl, which changes the power grid's settings of 2.0.
R22_DIR = $(BUILD)/r22
R22_SRC = $(R22_DIR)/src
R22_PATCHES = $(sort $(wildcard power/2.2/*.patch))
R22_SRC_STAMP = $(R22_SRC).sha256
R22_RTL_FILES = $(addprefix $(R22_SRC)/,$(RTL_FILES))
R22_CONFIG = signoff/driftwood_sic4_22.toml
R22_MAKE = $(MAKE) --no-print-directory BUILD=$(R22_DIR) RTL_FILES="$(R22_RTL_FILES)" \
	LANES=4 FLOW_SETTINGS=flow/settings_sic22.tcl FLOW_SETTINGS_FILES="flow/settings_sic22.tcl flow/settings_sic4.tcl flow/pins_2.0.tcl" \
	SIGNOFF_CONFIG=$(R22_CONFIG) CHECK_PENDING=power/2.2/pending \
	FOURSTATE_BENCH=$(R22_SRC)/tests/fourstate/fourstate_tb.sv LANES_BENCH=$(R22_SRC)/tests/lanes/lanes_tb.sv

.PHONY: r22-src

r22-src: $(R22_SRC_STAMP)

$(R22_SRC_STAMP): $(ECO21_SRC_STAMP) FORCE
	@mkdir -p $(R22_DIR)
	@sha256sum $(ECO21_SRC_STAMP) $(R22_PATCHES) scripts/eco_design.py > $@.new
	@echo "$(ECO21_PLUSARGS)" >> $@.new
	@if cmp -s $@.new $@ && [ -f $(R22_SRC)/design.json ]; then rm $@.new; else \
		rm -rf $(R22_SRC) && mkdir -p $(R22_SRC) && \
		cp -r $(ECO21_SRC)/rtl $(ECO21_SRC)/tb $(ECO21_SRC)/tests $(R22_SRC)/ && \
		for patch in $(R22_PATCHES); do \
			patch -p1 -s -d $(R22_SRC) < $$patch || { echo "r22: $$patch does not apply"; rm -rf $(R22_SRC) $@.new; exit 1; }; \
		done && \
		python3 scripts/eco_design.py design.json $(R22_SRC) tests/cases4 $(ECO21_PLUSARGS) > $(R22_SRC)/design.json && \
		mv $@.new $@ && echo "r22: sources in $(R22_SRC) (2.1 sources + $(words $(R22_PATCHES)) patches)"; \
	fi

clean::
	rm -rf $(R22_DIR)

# The 2.2 copy's own benches: four-state, the lane counts, the random-start reset at four lanes,
# and the INFO case on the 2.1 RTL, which must fail.
.PHONY: r22-sims r22-own-signoff-checks r22-signoff r22-insertion r22-power-tables r22-ci

r22-sims: r22-src
	$(R22_MAKE) fourstate
	$(R22_MAKE) lanes
	for seed in 7 3 11; do $(MAKE) --no-print-directory eco-reset-random ECO_RESET_RTL=2.2 RESET_SEED=$$seed LANES=4 || exit 1; done
	$(MAKE) --no-print-directory r22-info-open

# The chip's clock tree was balanced to the insertion delay of 2.0, which 2.1 keeps: the mean clk
# arrival at the registers at SS, 294.2 ps in the 2.0 and 2.1 sign-off runs (runs/release-2.1.rst).
R22_INSERTION_REFERENCE_PS = 294.2
R22_INSERTION_TOLERANCE_PS = 25
R22_REPORT = $(BUILD)/signoff/driftwood_sic4_22/report.json

r22-insertion:
	python3 scripts/check_insertion.py $(R22_REPORT) $(R22_INSERTION_REFERENCE_PS) $(R22_INSERTION_TOLERANCE_PS) \
		power/2.2/pending

# Power by unit and class of the 2.2 sign-off run (the streaming window) and, when it has been run,
# of the whole-run configuration (make r22-power-whole).
R22_WHOLE_DIR = $(R22_DIR)/signoff-whole

.PHONY: r22-power-whole

r22-power-tables:
	python3 scripts/power_table.py $(BUILD)/signoff/driftwood_sic4_22 $(R22_DIR)/layout/final.v \
		signoff/driftwood_sic4.limits.toml $(R22_DIR)/power_window.txt --title "Release 2.2, streaming window"
	if [ -f $(R22_WHOLE_DIR)/report.json ]; then \
		python3 scripts/power_table.py $(R22_WHOLE_DIR) $(R22_DIR)/layout/final.v \
			signoff/driftwood_sic4.limits.toml $(R22_DIR)/power_whole.txt --title "Release 2.2, whole workload run"; \
	fi

r22-power-whole: r22-gds
	signoff run signoff/driftwood_sic4_22_whole.toml --only power,ir --out $(R22_WHOLE_DIR)

# 2.2's own checks on its layout: GDS, scan shift, the benches, the clock tree, SLVT share, clones,
# floorplan, routing and the equivalence of the final netlist to the synthesized one.
r22-own-signoff-checks: r22-src
	$(R22_MAKE) own-signoff-checks
	$(MAKE) --no-print-directory r22-sims
	$(R22_MAKE) route-check
	$(R22_MAKE) layout-equiv

r22-signoff: r22-own-signoff-checks
	status=0; \
	signoff run $(R22_CONFIG) $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory ir-share IR_REPORT=$(R22_REPORT) CHECK_PENDING=power/2.2/pending || status=1; \
	$(MAKE) --no-print-directory r22-insertion || status=1; \
	$(MAKE) --no-print-directory r22-power-tables || status=1; \
	exit $$status

# Release 2.2 in CI: its pin plan against the 2.0 layout, its sources and benches, the layout
# through routing and fill with the layout checks, the early sign-off on its placement, and the
# equivalence of its netlists.
r22-ci: r22-src
	$(MAKE) --no-print-directory r22-pin-plan-check
	$(MAKE) --no-print-directory r22-sims
	$(R22_MAKE) synth
	$(R22_MAKE) place
	$(R22_MAKE) scan-shift
	$(R22_MAKE) layout-check
	$(R22_MAKE) early
	$(R22_MAKE) route
	$(R22_MAKE) eco
	$(R22_MAKE) route-check
	$(R22_MAKE) fill
	$(R22_MAKE) own-checks
	$(R22_MAKE) synth-equiv
	$(R22_MAKE) layout-equiv
	$(R22_MAKE) gds

# PIN PLAN OF RELEASE 2.2
# flow/pins_2.0.tcl is written from the 2.0 final DEF (scripts/pin_plan.py). This writes it again from
# the 2.0 layout as built here, and fails where the two differ.
.PHONY: r22-pin-plan-check

r22-pin-plan-check: sic4-src
	$(SIC4_MAKE) fill
	@mkdir -p $(R22_DIR)
	python3 scripts/pin_plan.py $(SIC4_DIR)/layout/final.def $(R22_DIR)/pins_2.0.tcl
	diff flow/pins_2.0.tcl $(R22_DIR)/pins_2.0.tcl && echo "pin plan: flow/pins_2.0.tcl equals the 2.0 layout's pins"

# VIEWS OF RELEASE 2.2
# The outline and pins are those of 2.0 and 2.1, so the abstract's header and pins must equal 2.1's
# line for line, and the constraints must be the same; its obstructions follow the grid's stacks on
# M8. The timing models must hold the same arcs, and the comparison lists the port groups and arcs
# that moved.
.PHONY: r22-views r22-views-compare

r22-views: r22-src
	$(R22_MAKE) gds
	$(R22_MAKE) views

r22-views-compare: r22-views
	$(MAKE) --no-print-directory eco21-views
	python3 scripts/view_compare.py --new-layout $(ECO21_DIR)/views $(R22_DIR)/views
	sed '/^  OBS/,$$d' $(ECO21_DIR)/views/driftwood_sic.lef > $(R22_DIR)/views/abstract_pins_2.1.txt
	sed '/^  OBS/,$$d' $(R22_DIR)/views/driftwood_sic.lef > $(R22_DIR)/views/abstract_pins_2.2.txt
	cmp $(R22_DIR)/views/abstract_pins_2.1.txt $(R22_DIR)/views/abstract_pins_2.2.txt \
		&& echo "views compare: the 2.2 abstract's header, size and pins equal 2.1's line for line"

# Any 1.x target runs for 2.2 as r22-TARGET (r22-synth, r22-place, r22-cts, r22-own-checks).
r22-%: r22-src
	$(R22_MAKE) $*

include $(wildcard tools/*.mk)

# SIGN-OFF
# Coverage runs with the bench, since both need only the sources. SIGNOFF_JOBS pins the cores of
# the function checks.
SIGNOFF_JOBS_FLAG = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff-bench $(SIGNOFF_JOBS_FLAG)

# The placed layout is judged once it exists, else the synthesized netlist.
early: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(or $(wildcard $(PLACED_DEF)),$(NETLIST)) --out $(BUILD)/signoff-early

# The project's own checks come first, and each fails on a miss that signoff/pending does not
# list. RECORD=1 writes the run's figures to runs/signoff.csv.
own-signoff-checks: gds
	$(MAKE) scan-shift SCAN_ODB=$(FINAL_ODB) SCAN_DIR=$(BUILD)/scan-final
	$(MAKE) fourstate
	$(MAKE) own-checks

# Release 1.1 is the ECO on the 1.0 layout, judged by its own configuration. Both configurations
# run, and the target fails if either does not pass.
ECO_SIGNOFF_CONFIG = signoff/driftwood_sic_eco.toml

eco-own-signoff-checks: eco-gds eco-reset-runs
	$(MAKE) scan-shift SCAN_ODB=$(ECO_FINAL_ODB) SCAN_DIR=$(ECO_DIR)/scan-final \
		SCAN_CHAIN_REPORT=$(ECO_LAYOUT_DIR)/reports/scan_chains.txt
	$(MAKE) fourstate RTL_FILES="$(ECO_RTL_FILES)" FOURSTATE_DIR=$(ECO_DIR)/fourstate
	$(MAKE) own-checks LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECK_PENDING=eco/pending

# make signoff builds and judges release 2.2; RECORD=1 records its figures. signoff-2x builds and
# judges 2.0 and 2.1 in turn, without recording, so that their record checks judge the rebuilt
# layouts against the released figures, and signoff-1x does the same for 1.0 and 1.1.
.PHONY: signoff-1x signoff-2x sic4-signoff eco21-signoff eco21-own-signoff-checks

signoff: r22-signoff

signoff-2x: sic4-signoff eco21-signoff

signoff-1x: own-signoff-checks eco-own-signoff-checks
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) || status=1; \
	exit $$status

# The random-start reset bench with the gate check: on the 1.0 RTL it must report the listed
# reset_clear miss, and on the patched copy it must pass at three seeds and at 2 and 6 lanes.
.PHONY: eco-reset-runs eco-own-signoff-checks

eco-reset-runs:
	$(MAKE) --no-print-directory eco-reset-random ECO_RESET_RTL=1.0 RESET_SEED=7
	$(MAKE) --no-print-directory eco-reset-check-open RESET_SEED=7
	for seed in 7 3 11; do $(MAKE) --no-print-directory eco-reset-random RESET_SEED=$$seed || exit 1; done
	for lanes in 2 6; do $(MAKE) --no-print-directory eco-reset-random RESET_SEED=7 LANES=$$lanes || exit 1; done

# The 1.0 run must end open on reset_clear: a pass there would mean the check no longer sees the miss.
.PHONY: eco-reset-check-open

eco-reset-check-open:
	@log=$(ECO_DIR)/reset-random-1.0-seed$(RESET_SEED)-lanes3/sim.log; \
	grep -q '^reset-random: miss reset_clear: .*blocked the third edge' $$log \
		&& echo "reset-random-1.0-seed$(RESET_SEED): the gate check sees the third edge blocked on the 1.0 RTL" \
		|| { echo "reset-random-1.0-seed$(RESET_SEED): FAIL, the gate check sees no blocked edge on the 1.0 RTL ($$log)"; exit 1; }

# PICTURE
# The routed layout as the README shows it (doc/layout.png is a copy of this file).
picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(FINAL_DEF) flow/picture.tcl
	DEF=$(FINAL_DEF) PNG=$@ PICTURE_WIDTH=1000 $(VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/final_picture.log; exit 1; }

# The placement coloured by unit, with the macros and the pins, as the specification shows it
# (doc/floorplan.png is a copy of this file). klayout draws it, because the viewer's headless picture
# showed no highlight groups and left out cells smaller than a pixel.
.PHONY: floorplan-picture

floorplan-picture: $(LAYOUT_DIR)/floorplan.png

$(LAYOUT_DIR)/floorplan.png: $(FINAL_DEF) scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $(FINAL_DEF) $@ $(MACRO_MASTERS) > $(LAYOUT_DIR)/logs/floorplan_picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/floorplan_picture.log; exit 1; }

# GDS
# The kit's cell layouts are merged into the filled layout. The merge reruns when the layout or the
# script changes content.
GDS = $(LAYOUT_DIR)/driftwood_sic.gds
MACRO_MASTERS = fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21

gds: $(GDS)

$(LAYOUT_DIR)/gds.sha256: $(FINAL_DEF) FORCE
	@{ sha256sum $(FINAL_DEF) scripts/merge_gds.py; python3 -c 'import klayout.db; print(klayout.db.__version__)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GDS): $(LAYOUT_DIR)/gds.sha256
	@rm -f $@
	python3 scripts/merge_gds.py $(FINAL_DEF) $@.part $(MACRO_MASTERS) > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/gds.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep '^merge:' $(LAYOUT_DIR)/logs/gds.log

# The ECO's layout is merged the same way.
ECO_GDS = $(ECO_LAYOUT_DIR)/driftwood_sic.gds

.PHONY: eco-gds

eco-gds: $(ECO_GDS)

$(ECO_LAYOUT_DIR)/gds.sha256: $(ECO_FINAL_DEF) FORCE
	@{ sha256sum $(ECO_FINAL_DEF) scripts/merge_gds.py; python3 -c 'import klayout.db; print(klayout.db.__version__)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_GDS): $(ECO_LAYOUT_DIR)/gds.sha256
	@rm -f $@
	python3 scripts/merge_gds.py $(ECO_FINAL_DEF) $@.part $(MACRO_MASTERS) > $(ECO_LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/gds.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep '^merge:' $(ECO_LAYOUT_DIR)/logs/gds.log

# The 2.1 layout is merged the same way.
ECO21_GDS = $(ECO21_LAYOUT_DIR)/driftwood_sic.gds

$(ECO21_LAYOUT_DIR)/gds.sha256: $(ECO21_FINAL_DEF) FORCE
	@{ sha256sum $(ECO21_FINAL_DEF) scripts/merge_gds.py; python3 -c 'import klayout.db; print(klayout.db.__version__)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO21_GDS): $(ECO21_LAYOUT_DIR)/gds.sha256
	@rm -f $@
	python3 scripts/merge_gds.py $(ECO21_FINAL_DEF) $@.part $(MACRO_MASTERS) > $(ECO21_LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO21_LAYOUT_DIR)/logs/gds.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep '^merge:' $(ECO21_LAYOUT_DIR)/logs/gds.log

# VIEWS OF RELEASE 1.1
# The ECO keeps the outline and the pins, so the abstract's header and pins must equal those of 1.0,
# the constraints must be the same and the models must hold the same arcs. The abstract's
# obstructions follow the block's wires and change where nets were rerouted.
.PHONY: eco-views eco-views-compare

eco-views:
	$(MAKE) --no-print-directory views VIEWS_LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_DIR)/views

eco-views-compare:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-views
	python3 scripts/view_compare.py $(BUILD)/views $(ECO_DIR)/views

# LAYOUT EQUIVALENCE
# The final netlist against the synthesized one, with registers paired by name and each placement
# copy on its original. With the synthesized netlist's proof against the RTL (synth-equiv), this
# takes the RTL to the final netlist.
.PHONY: layout-equiv

layout-equiv: $(NETLIST) $(FINAL_NETLIST)
	python3 scripts/layout_equiv.py $(NETLIST) $(FINAL_NETLIST) $(BUILD)/layout-equiv

# The ECO's final netlist against the patched RTL's netlist.
.PHONY: eco-layout-equiv

eco-layout-equiv: $(ECO_NETLIST) $(ECO_LAYOUT_DIR)/final.v
	python3 scripts/layout_equiv.py $(ECO_NETLIST) $(ECO_LAYOUT_DIR)/final.v $(ECO_DIR)/layout-equiv

# The 2.1 final netlist against the patched RTL's netlist.
.PHONY: eco21-layout-equiv

eco21-layout-equiv: eco21-synth eco21-final-netlist
	python3 scripts/layout_equiv.py $(ECO21_NETLIST) $(ECO21_LAYOUT_DIR)/final.v $(ECO21_DIR)/layout-equiv

clean::
	rm -rf $(BUILD)/layout-equiv

# MODEL
model-check:
	python3 model/sicmodel.py --selftest
	python3 model/gen_cases.py --check
	python3 model/gen_cases.py --lanes 4 --check

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff-mutants $(SIGNOFF_JOBS_FLAG)

# STATIC DROP ESTIMATE
# ir-estimate solves the placed layout's grid in an openroad session of its own, fed over the M9
# pins, at the instance power of a sign-off run (IR_POWER, its power/instances.tsv) mapped onto the
# layout by name, lane or cell. Standard cells are scaled by IR_CELL_SCALE for the tree and repair
# buffers still to come (1.35 is release 1.0's routed over placed cell power).
IR_POWER ?=
IR_CELL_SCALE ?= 1.35
IR_DIR = $(BUILD)/ir-estimate

.PHONY: ir-estimate

ir-estimate: $(PLACED_DEF)
	@test -n "$(IR_POWER)" || { echo "ir-estimate: IR_POWER must name a sign-off run's power/instances.tsv"; exit 1; }
	@mkdir -p $(IR_DIR)
	python3 scripts/ir_power_map.py $(IR_POWER) $(PLACED_DEF) $(SIGNOFF_CONFIG) $(IR_CELL_SCALE) $(IR_DIR)/power.tsv
	DEF=$(PLACED_DEF) POWER_TSV=$(IR_DIR)/power.tsv OUT=$(IR_DIR) openroad -no_splash -threads 1 -exit \
		scripts/ir_estimate.tcl > $(IR_DIR)/log 2>&1 || { tail -20 $(IR_DIR)/log; exit 1; }
	@cat $(IR_DIR)/summary.txt

clean::
	rm -rf $(IR_DIR)

# SHARE OF THE STATIC DROP
# The chip adds its own drop at the M9 pins to the block's, within 3% a rail. ir-share holds the
# sign-off's drop to the block's share of it, unless the pending list names the supply.
IR_SHARE_PCT = 1.5
IR_REPORT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json

.PHONY: ir-share

ir-share:
	python3 scripts/check_ir_share.py $(IR_REPORT) $(IR_SHARE_PCT) $(CHECK_PENDING)

# ROUTED LAYOUT
# The check reads the last stage, the ECO on the routed layout.
route-check: eco
	python3 scripts/check_route.py $(LAYOUT_DIR) $(CHECK_PENDING) eco

# The ECO's routed layout is held to the same rules: no router violation or wiring fault, and no
# negative slack in the flow's extraction that the ECO's pending list does not name.
.PHONY: eco-route-check

eco-route-check: $(ECO_FINAL_DEF)
	python3 scripts/check_route.py $(ECO_LAYOUT_DIR) eco/pending function_eco

# CI
# The sign-off's bench, coverage and mutant checks read only the sources, so they run on
# CI_SIGNOFF_JOBS cores beside the layouts, which take eight threads. Their log is shown at the end.
CI_SIGNOFF_JOBS = 6

.PHONY: function-ci layout-ci

ci:
	$(MAKE) model-check
	$(MAKE) eco-src sic4-src eco21-src r22-src
	@mkdir -p $(BUILD)
	$(MAKE) function-ci > $(BUILD)/function-ci.log 2>&1 & checks=$$!; \
	$(MAKE) layout-ci; layouts_status=$$?; \
	wait $$checks; checks_status=$$?; \
	echo "function checks (log $(BUILD)/function-ci.log):"; cat $(BUILD)/function-ci.log; \
	echo "ci: layouts exit $$layouts_status, function checks exit $$checks_status"; \
	[ $$layouts_status -eq 0 ] && [ $$checks_status -eq 0 ]

# Bench, coverage and mutants of 1.0, 1.1, 2.0, 2.1 and 2.2, each on its own configuration.
function-ci: eco-src sic4-src eco21-src r22-src
	$(MAKE) bench mutants SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)
	$(MAKE) bench mutants SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) BUILD=$(ECO_DIR)
	$(SIC4_MAKE) bench mutants SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)
	$(ECO21_MAKE) bench mutants SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)
	$(R22_MAKE) bench mutants SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)

layout-ci:
	$(MAKE) fourstate
	$(MAKE) lanes
	$(MAKE) reset-random
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) scan-shift
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) route-check
	$(MAKE) fill
	$(MAKE) own-checks
	$(MAKE) early
	$(MAKE) layout-check
	$(MAKE) synth-equiv
	$(MAKE) layout-equiv
	$(MAKE) gds
	$(MAKE) views
	$(MAKE) eco-ci
	$(MAKE) sic4-ci
	$(MAKE) eco21-ci
	$(MAKE) r22-ci

# The ECO of release 1.1: patched sources, reset runs, the ECO stage on the layout just built, and the equivalence of the patched netlist to the patched RTL and to the ECO's layout.
.PHONY: eco-ci

eco-ci:
	$(MAKE) eco-src
	$(MAKE) eco-reset-runs
	$(MAKE) eco-layout
	$(MAKE) eco-route-check
	$(MAKE) eco-synth-equiv
	$(MAKE) eco-layout-equiv
	$(MAKE) eco-gds

# Release 2.0: the four-lane reset run on the patched bench, the four-state run, the layout
# through routing and fill with the layout checks, the early sign-off on its placement, and the
# equivalence of its netlists.
.PHONY: sic4-ci

sic4-ci: sic4-src
	for seed in 7 3 11; do $(MAKE) --no-print-directory eco-reset-random RESET_SEED=$$seed LANES=4 || exit 1; done
	$(SIC4_MAKE) fourstate
	$(SIC4_MAKE) synth
	$(SIC4_MAKE) place
	$(SIC4_MAKE) scan-shift
	$(SIC4_MAKE) layout-check
	$(SIC4_MAKE) early
	$(SIC4_MAKE) route
	$(SIC4_MAKE) eco
	$(SIC4_MAKE) route-check
	$(SIC4_MAKE) fill
	$(SIC4_MAKE) own-checks
	$(SIC4_MAKE) synth-equiv
	$(SIC4_MAKE) layout-equiv
	$(SIC4_MAKE) gds

# Release 2.1: its patched sources and benches, the ECO stage on the 2.0 layout that sic4-ci
# built, the route and spare checks, the masks changed, and the equivalence of its netlists.
.PHONY: eco21-ci

eco21-ci: eco21-src
	$(MAKE) eco21-sims
	$(MAKE) eco21-layout
	$(MAKE) eco21-route-check
	$(MAKE) final-layout-check LAYOUT_DIR=$(ECO21_LAYOUT_DIR) FLOW_SETTINGS=flow/settings_sic4.tcl \
		CHECK_PENDING=eco/2.1/pending SPARES_USED=$(ECO21_SPARES_USED)
	$(MAKE) eco21-synth-equiv
	$(MAKE) eco21-layout-equiv
	$(MAKE) eco21-masks

clean::
	rm -rf $(BUILD)/signoff-bench $(BUILD)/signoff-early $(BUILD)/signoff-mutants $(BUILD)/signoff \
		$(BUILD)/function-ci.log

# Any 1.x target runs for 2.0 as sic4-TARGET (sic4-synth, sic4-place, sic4-fill, sic4-own-checks).
sic4-%: sic4-src
	$(SIC4_MAKE) $*

# 2.0 has its own outline and pins, so only its timing models and netlist are held against 1.1:
# the same arcs, with the change of each port group at the loads and slews of both models.
.PHONY: sic4-views-compare

sic4-views-compare: sic4-src
	$(MAKE) --no-print-directory eco-views
	$(SIC4_MAKE) views
	python3 scripts/view_compare.py --models $(ECO_DIR)/views $(SIC4_DIR)/views

# COEFFICIENT ADDRESS PROOF
# A lane's coefficient address must not change while its read is pending (mutant 97 of the 2.0
# sign-off changes nothing otherwise). The properties are appended to copies of lane.sv and
# regs.sv, the compute units are cut to free values, and both clocks and every host input are free.
SIC4_PROOF_DIR = $(SIC4_DIR)/proof

.PHONY: sic4-coef-proof

sic4-coef-proof: sic4-src
	rm -rf $(SIC4_PROOF_DIR) && mkdir -p $(SIC4_PROOF_DIR)/rtl/macro
	cp $(SIC4_SRC)/rtl/*.sv $(SIC4_PROOF_DIR)/rtl/ && cp $(SIC4_SRC)/rtl/macro/*.sv $(SIC4_PROOF_DIR)/rtl/macro/
	for unit in lane regs; do \
		tail -n 1 $(SIC4_PROOF_DIR)/rtl/$$unit.sv | grep -qx endmodule || { echo "coef proof: $$unit.sv does not end in endmodule"; exit 1; }; \
		sed -i '$$d' $(SIC4_PROOF_DIR)/rtl/$$unit.sv; \
		cat sic4/proof/$${unit}_props.sv >> $(SIC4_PROOF_DIR)/rtl/$$unit.sv; \
		echo endmodule >> $(SIC4_PROOF_DIR)/rtl/$$unit.sv; \
	done
	cp sic4/proof/coef_addr.sby sic4/proof/icg.v sic4/proof/proof_top.sv $(SIC4_PROOF_DIR)/
	cd $(SIC4_PROOF_DIR) && sby -f coef_addr.sby > sby.log 2>&1 || { tail -20 $(SIC4_PROOF_DIR)/sby.log; exit 1; }
	@grep -qx "PASS.*" $(SIC4_PROOF_DIR)/coef_addr_prove/status || { echo "coef proof: prove gave no PASS"; exit 1; }
	@grep -qx "PASS.*" $(SIC4_PROOF_DIR)/coef_addr_cover/status || { echo "coef proof: a cover was not reached"; exit 1; }
	@echo "coef proof: PASS, every cover reached"

# 2.0 alone: its own checks, the whole sign-off run, and the block's share of the supply drop,
# which the specification sets below the configuration's limit.
sic4-signoff: sic4-src
	$(SIC4_MAKE) own-signoff-checks
	status=0; \
	signoff run $(SIC4_CONFIG) || status=1; \
	$(SIC4_MAKE) ir-share || status=1; \
	exit $$status

# 2.1 on the 2.0 layout just built: its own checks, the whole sign-off run and the drop share.
ECO21_SPARES_USED = $(ECO21_LAYOUT_DIR)/reports/spares_used.txt

eco21-own-signoff-checks: eco21-gds eco21-sims
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO21_FINAL_ODB) SCAN_DIR=$(ECO21_DIR)/scan-final \
		SCAN_CHAIN_REPORT=$(ECO21_LAYOUT_DIR)/reports/scan_chains.txt LANES=4
	$(MAKE) --no-print-directory own-checks LAYOUT_DIR=$(ECO21_LAYOUT_DIR) FLOW_SETTINGS=flow/settings_sic4.tcl \
		CHECK_PENDING=eco/2.1/pending SPARES_USED=$(ECO21_SPARES_USED)
	$(MAKE) --no-print-directory eco21-route-check eco21-masks eco21-layout-equiv

eco21-signoff: eco21-own-signoff-checks
	status=0; \
	signoff run $(ECO21_CONFIG) $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory ir-share IR_REPORT=$(BUILD)/signoff/driftwood_sic4_eco/report.json \
		CHECK_PENDING=eco/2.1/pending || status=1; \
	$(MAKE) --no-print-directory eco21-spare-paths || status=1; \
	exit $$status

# The 2.1 route check reads the ECO stage's log and timing. The mask comparison lists the layers
# whose shapes differ from 2.0 and fails on a held one.
.PHONY: eco21-route-check eco21-masks eco21-views eco21-views-compare

ECO21_HELD_LAYERS = V4,M5,V5,M6,V6,M7,V7,M8,V8,M9

eco21-route-check: eco21-layout
	python3 scripts/check_route.py $(ECO21_LAYOUT_DIR) eco/2.1/pending spare_eco

eco21-masks: eco21-gds sic4-gds
	python3 scripts/gds_layer_diff.py $(SIC4_DIR)/layout/driftwood_sic.gds $(ECO21_GDS) --held $(ECO21_HELD_LAYERS)

# The 2.0 layout with the used spares and the rerouted nets marked and the macros drawn over the
# wiring (doc/eco-2.1.png is a copy of this file).
.PHONY: eco21-picture

# A net that only lost its load has no wires left to draw.
eco21-picture: eco21-layout
	awk '$$1 != "open" { print $$2 }' $(ECO21_LAYOUT_DIR)/reports/route_nets.txt | sort -u > $(ECO21_LAYOUT_DIR)/reports/nets_drawn.txt
	python3 scripts/eco_picture.py $(ECO21_FINAL_DEF) $(ECO21_SPARES_USED) $(ECO21_LAYOUT_DIR)/reports/nets_drawn.txt \
		$(ECO21_LAYOUT_DIR)/eco.png $(MACRO_MASTERS) > $(ECO21_LAYOUT_DIR)/logs/eco_picture.log 2>&1 \
		|| { tail -20 $(ECO21_LAYOUT_DIR)/logs/eco_picture.log; exit 1; }

# VIEWS OF RELEASE 2.1
# The outline, pins and constraints are those of 2.0, so the abstract must equal 2.0's line for
# line, and the timing models must hold the same arcs; the comparison lists those that moved.
eco21-views: eco21-gds
	$(MAKE) --no-print-directory views VIEWS_LAYOUT_DIR=$(ECO21_LAYOUT_DIR) VIEWS_DIR=$(ECO21_DIR)/views \
		FLOW_SETTINGS=flow/settings_sic4.tcl

eco21-views-compare: eco21-views
	$(SIC4_MAKE) views
	python3 scripts/view_compare.py $(SIC4_DIR)/views $(ECO21_DIR)/views
	cmp $(SIC4_DIR)/views/driftwood_sic.lef $(ECO21_DIR)/views/driftwood_sic.lef \
		&& echo "views compare: the 2.1 abstract equals 2.0's line for line"
