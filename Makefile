BUILD ?= build
THREADS ?= 4
LANES ?=

NETLIST = $(BUILD)/synth/driftwood_sic.v
PLACED_DEF ?= $(BUILD)/layout/placed.def
SIGNOFF_CONFIG = signoff/driftwood_sic.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all ci bench early signoff own-signoff-checks clean model-check mutants route-check gds picture

all: signoff views

include $(wildcard tools/*.mk)

# SIGN-OFF
# Coverage runs with the bench, since both need only the sources.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff-bench

# The placed layout is judged once it exists, else the synthesized netlist.
early: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(or $(wildcard $(PLACED_DEF)),$(NETLIST)) --out $(BUILD)/signoff-early

# The project's own checks come first, and each fails on a miss that signoff/pending does not
# list. RECORD=1 writes the run's figures to runs/signoff.csv.
own-signoff-checks: gds
	$(MAKE) scan-shift SCAN_ODB=$(FINAL_ODB) SCAN_DIR=$(BUILD)/scan-final
	$(MAKE) fourstate
	$(MAKE) own-checks

signoff: own-signoff-checks
	signoff run $(SIGNOFF_CONFIG) $(if $(RECORD),--record)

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

# LAYOUT EQUIVALENCE
# The final netlist against the synthesized one, with registers paired by name and each placement
# copy on its original. With the synthesized netlist's proof against the RTL (synth-equiv), this
# takes the RTL to the final netlist.
.PHONY: layout-equiv

layout-equiv: $(NETLIST) $(FINAL_NETLIST)
	python3 scripts/layout_equiv.py $(NETLIST) $(FINAL_NETLIST) $(BUILD)/layout-equiv

clean::
	rm -rf $(BUILD)/layout-equiv

# MODEL
model-check:
	python3 model/sicmodel.py --selftest
	python3 model/gen_cases.py --check

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff-mutants

# ROUTED LAYOUT
# The check reads the last stage, the ECO on the routed layout.
route-check: eco
	python3 scripts/check_route.py $(LAYOUT_DIR) signoff/pending eco

# CI
ci:
	$(MAKE) model-check
	$(MAKE) bench
	$(MAKE) mutants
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

clean::
	rm -rf $(BUILD)/signoff-bench $(BUILD)/signoff-early $(BUILD)/signoff-mutants $(BUILD)/signoff
