# FUNCTIONAL ECO (release 1.1)
# gatesyn resynthesizes the patched copy with the 1.0 script, and laypnr runs the ECO script on the
# 1.0 filled database. The ECO's layout folder holds the same file names as the 1.0 one, so that
# the project's own checks, the GDS merge and the views run on it with LAYOUT_DIR changed.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/driftwood_sic.v
ECO_SYNTH_STAMP = $(ECO_SYNTH_DIR)/inputs.sha256
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_PATCH = $(ECO_PATCH_DIR)/patch.tcl
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_FINAL_ODB = $(ECO_LAYOUT_DIR)/7_final.odb
ECO_FINAL_DEF = $(ECO_LAYOUT_DIR)/final.def
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_THREADS = 8

.PHONY: eco-synth eco-patch eco-layout eco-final-netlist

eco-synth: $(ECO_NETLIST)

eco-patch: $(ECO_PATCH)

eco-layout: $(ECO_FINAL_DEF)

eco-final-netlist: $(ECO_LAYOUT_DIR)/final.v

# SYNTHESIS OF THE PATCHED COPY
$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl; echo "LANES=$(LANES)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_SYNTH_STAMP)
	rm -rf $(ECO_SYNTH_DIR)/stages $@
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/rtl.f
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(THREADS) $(ECO_SYNTH_DIR)/rtl.f constraints/func.sdc "$(LANES)" \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log

# PATCH
# The cones whose function changed, from the patched netlist onto the 1.0 final netlist.
$(ECO_PATCH): $(ECO_NETLIST) $(FINAL_NETLIST) $(LAYOUT_DIR)/clone_report.txt eco/cone_patch.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 eco/cone_patch.py --new $(ECO_NETLIST) --layout $(FINAL_NETLIST) \
		--clone-report $(LAYOUT_DIR)/clone_report.txt --liberty $(ECO_LIBERTY) \
		--tcl $@.part --report $(ECO_PATCH_DIR)/patch.txt > $(ECO_PATCH_DIR)/patch.log 2>&1 \
		|| { tail -20 $(ECO_PATCH_DIR)/patch.log; rm -f $@.part; exit 1; }
	@grep -e '^endpoints' -e '^cells' -e '^pins' $(ECO_PATCH_DIR)/patch.txt
	@mv $@.part $@

# ECO STAGE
# Reruns when the patch, the script or the 1.0 layout changes content.
ECO_STAGE_INPUTS = $(LAYOUT_DIR)/7_final.sha256 $(ECO_PATCH) eco/function.tcl $(LAYOUT_SDC) $(FLOW_COMMON) \
	flow/corners.tcl flow/stage_report.tcl tools/rtl_eco.mk

$(ECO_LAYOUT_DIR)/7_final.sha256: $(LAYOUT_DIR)/7_final.sha256 $(ECO_PATCH) FORCE
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@{ sha256sum $(ECO_STAGE_INPUTS); laypnr -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FINAL_ODB) $(ECO_FINAL_DEF) &: $(ECO_LAYOUT_DIR)/7_final.sha256 | $(FINAL_ODB)
	@rm -f $(ECO_FINAL_ODB) $(ECO_FINAL_DEF)
	cp $(LAYOUT_DIR)/clone_report.txt $(ECO_LAYOUT_DIR)/clone_report.txt
	cp $(LAYOUT_DIR)/reports/scan_chains.txt $(ECO_LAYOUT_DIR)/reports/scan_chains.txt
	@$(LAYOUT_ENV) LAYOUT_DIR=$(ECO_LAYOUT_DIR) THREADS=$(ECO_THREADS) FROM_DB=../../layout/7_final.odb \
		START_SPEF=$(LAYOUT_DIR)/eco.spef ECO_PATCH=$(ECO_PATCH) \
		/usr/bin/time -f "function_eco: %e s, %M kB peak" -o $(ECO_LAYOUT_DIR)/logs/function_eco.time \
		$(PNR) eco/function.tcl > $(ECO_LAYOUT_DIR)/logs/function_eco.log 2>&1 \
		|| { rm -f $(ECO_FINAL_ODB) $(ECO_FINAL_DEF); tail -30 $(ECO_LAYOUT_DIR)/logs/function_eco.log; exit 1; }
	@grep -e '^cells' -e '^nets rerouted' -e '^start cells' -e '^router DRC' -e '^wiring' -e '^function_eco' \
		-e 'slack' $(ECO_LAYOUT_DIR)/logs/function_eco.log | cut -c1-200
	@cat $(ECO_LAYOUT_DIR)/logs/function_eco.time

$(ECO_LAYOUT_DIR)/final.v: $(ECO_FINAL_ODB) flow/write_netlist.tcl
	@rm -f $@
	THREADS=$(LAYOUT_THREADS) LAYOUT_DB=$(ECO_FINAL_ODB) NETLIST_OUT=$@ \
		$(PNR) flow/write_netlist.tcl > $(ECO_LAYOUT_DIR)/logs/final_netlist.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/final_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no netlist written, see $(ECO_LAYOUT_DIR)/logs/final_netlist.log"; exit 1; }

# EQUIVALENCE
# The patched netlist against the patched RTL, as synth-equiv does for 1.0, and one attempt on the
# ECO's final netlist against it, which final-equiv makes for 1.0.
.PHONY: eco-synth-equiv eco-final-equiv

eco-synth-equiv: $(ECO_NETLIST)
	$(MAKE) --no-print-directory synth-equiv EQ_NETLIST=$(ECO_NETLIST) EQ_RTL_FILES="$(ECO_RTL_FILES)" \
		EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_DIR=$(ECO_DIR)/eqcheck

eco-final-equiv: $(ECO_NETLIST) $(ECO_LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory final-equiv FINAL_EQ_REF=$(ECO_NETLIST) FINAL_EQ_NET=$(ECO_LAYOUT_DIR)/final.v \
		CLONE_REPORT=$(ECO_LAYOUT_DIR)/clone_report.txt FINAL_EQ_DIR=$(ECO_DIR)/final-equiv
