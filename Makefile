BUILD ?= build
THREADS ?= 4
LANES ?=

NETLIST = $(BUILD)/synth/driftwood_sic.v
PLACED_DEF ?= $(BUILD)/layout/placed.def
SIGNOFF_CONFIG = signoff/driftwood_sic.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all ci bench early signoff clean model-check mutants route-check

all: synth layout eqcheck signoff

include $(wildcard tools/*.mk)

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# The placed layout is judged once it exists, else the synthesized netlist.
early: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(or $(wildcard $(PLACED_DEF)),$(NETLIST)) --out $(BUILD)/signoff-early

signoff: $(NETLIST) layout
	signoff run $(SIGNOFF_CONFIG)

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
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) scan-shift
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) route-check
	$(MAKE) early
	$(MAKE) layout-check
	$(MAKE) eqcheck

clean::
	rm -rf $(BUILD)/signoff-bench $(BUILD)/signoff-early $(BUILD)/signoff-mutants $(BUILD)/signoff
