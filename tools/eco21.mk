# METAL-ONLY ECO (release 2.1)
# laypnr rewires spare cells on the 2.0 filled database, routes only the changed nets in a scratch
# session, and writes their new wires into the rewired database for the checks and the extracted
# timing. The layout
# folder holds the file names of a 1.x layout folder, so that the own checks, the GDS merge and the
# views run on it with LAYOUT_DIR changed.
ECO21_SYNTH_DIR = $(ECO21_DIR)/synth
ECO21_NETLIST = $(ECO21_SYNTH_DIR)/driftwood_sic.v
ECO21_START_DIR = $(SIC4_DIR)/layout
ECO21_LAYOUT_DIR = $(ECO21_DIR)/layout
ECO21_FINAL_ODB = $(ECO21_LAYOUT_DIR)/7_final.odb
ECO21_FINAL_DEF = $(ECO21_LAYOUT_DIR)/final.def
ECO21_THREADS = 8
ECO21_PNR = laypnr -exit
ECO21_CHANGE_LAYERS = M1 V1 M2 V2 M3 V3 M4
ECO21_ROUTE_LAYERS = M2 M3 M4
ECO21_ENV = FLOW_SETTINGS=flow/settings_sic4.tcl THREADS=$(ECO21_THREADS) NETLIST=$(ECO21_NETLIST) \
	SDC_FILES="$(LAYOUT_SDC)" LAYOUT_DIR=$(ECO21_LAYOUT_DIR)
ECO21_STAGE_INPUTS = $(ECO21_START_DIR)/7_final.sha256 eco/2.1/patch.tcl eco/2.1/spare_eco.tcl \
	eco/2.1/route_branches.tcl eco/2.1/splice_routes.py eco/2.1/import_wires.tcl eco/2.1/finish.tcl $(LAYOUT_SDC) \
	flow/settings_sic4.tcl flow/libs.tcl flow/units.tcl flow/corners.tcl flow/stage_report.tcl tools/eco21.mk

.PHONY: eco21-layout eco21-final-netlist eco21-gds

# The 2.0 layout is brought up to date first, in its own sub-make.
eco21-layout: sic4-src
	$(SIC4_MAKE) fill
	$(MAKE) --no-print-directory $(ECO21_FINAL_DEF)

eco21-final-netlist: eco21-layout
	$(MAKE) --no-print-directory $(ECO21_LAYOUT_DIR)/final.v

eco21-gds: eco21-layout
	$(MAKE) --no-print-directory $(ECO21_LAYOUT_DIR)/driftwood_sic.gds

# SYNTHESIS OF THE PATCHED COPY
eco21-synth: eco21-src
	$(ECO21_MAKE) synth

# ECO STAGE
# Reruns when the patch, a script or the 2.0 layout changes content.
$(ECO21_LAYOUT_DIR)/7_final.sha256: FORCE
	@mkdir -p $(ECO21_LAYOUT_DIR)/logs $(ECO21_LAYOUT_DIR)/reports $(ECO21_LAYOUT_DIR)/scratch
	@{ sha256sum $(ECO21_STAGE_INPUTS); laypnr -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO21_FINAL_ODB) $(ECO21_FINAL_DEF) &: $(ECO21_LAYOUT_DIR)/7_final.sha256
	@rm -f $(ECO21_FINAL_ODB) $(ECO21_FINAL_DEF) $(ECO21_LAYOUT_DIR)/reports/*
	cp $(ECO21_START_DIR)/clone_report.txt $(ECO21_LAYOUT_DIR)/clone_report.txt
	cp $(ECO21_START_DIR)/reports/scan_chains.txt $(ECO21_START_DIR)/reports/spares.txt $(ECO21_LAYOUT_DIR)/reports/
	@$(ECO21_ENV) FROM_DB=../../sic4/layout/7_final.odb ECO_PATCH=eco/2.1/patch.tcl \
		ECO_LAYERS="$(ECO21_CHANGE_LAYERS)" $(ECO21_PNR) eco/2.1/spare_eco.tcl \
		> $(ECO21_LAYOUT_DIR)/logs/spare_rewire.log 2>&1 \
		|| { tail -30 $(ECO21_LAYOUT_DIR)/logs/spare_rewire.log; exit 1; }
	@grep -e '^spares used' -e '^route:' $(ECO21_LAYOUT_DIR)/logs/spare_rewire.log
	@$(ECO21_ENV) SCRATCH_DIR=$(ECO21_LAYOUT_DIR)/scratch PATCHED_DEF=$(ECO21_LAYOUT_DIR)/patched.def \
		ROUTE_NETS=$(ECO21_LAYOUT_DIR)/reports/route_nets.txt ROUTE_LAYERS="$(ECO21_ROUTE_LAYERS)" \
		$(ECO21_PNR) eco/2.1/route_branches.tcl > $(ECO21_LAYOUT_DIR)/logs/spare_route.log 2>&1 \
		|| { tail -30 $(ECO21_LAYOUT_DIR)/logs/spare_route.log; exit 1; }
	@grep -e '^window' -e '^nets held' -e '^branch:' -e '^router DRC' $(ECO21_LAYOUT_DIR)/logs/spare_route.log
	python3 eco/2.1/splice_routes.py $(ECO21_LAYOUT_DIR)/patched.def $(ECO21_LAYOUT_DIR)/scratch/routed.def \
		$(ECO21_LAYOUT_DIR)/reports/route_nets.txt $(ECO21_LAYOUT_DIR)/scratch/spliced.def \
		$(ECO21_LAYOUT_DIR)/scratch/wires.txt
	@$(ECO21_ENV) PATCHED_DB=$(ECO21_LAYOUT_DIR)/8_1_patched.odb WIRES=$(ECO21_LAYOUT_DIR)/scratch/wires.txt \
		ODB=$(ECO21_FINAL_ODB).part DEF=$(ECO21_FINAL_DEF).part $(ECO21_PNR) eco/2.1/import_wires.tcl \
		> $(ECO21_LAYOUT_DIR)/logs/spare_wires.log 2>&1 || { tail -30 $(ECO21_LAYOUT_DIR)/logs/spare_wires.log; exit 1; }
	@grep '^wires:' $(ECO21_LAYOUT_DIR)/logs/spare_wires.log
	@mv $(ECO21_FINAL_ODB).part $(ECO21_FINAL_ODB)
	@$(ECO21_ENV) FROM_DB=7_final.odb /usr/bin/time -f "spare_eco: %e s, %M kB peak" \
		-o $(ECO21_LAYOUT_DIR)/logs/spare_eco.time $(ECO21_PNR) eco/2.1/finish.tcl \
		> $(ECO21_LAYOUT_DIR)/logs/spare_eco.log 2>&1 \
		|| { rm -f $(ECO21_FINAL_ODB); tail -30 $(ECO21_LAYOUT_DIR)/logs/spare_eco.log; exit 1; }
	@mv $(ECO21_FINAL_DEF).part $(ECO21_FINAL_DEF)
	@grep -e '^router DRC' -e '^wiring faults' -e '^spare_eco' -e 'slack' $(ECO21_LAYOUT_DIR)/logs/spare_eco.log | cut -c1-160

$(ECO21_LAYOUT_DIR)/final.v: $(ECO21_FINAL_ODB) flow/write_netlist.tcl
	@rm -f $@
	THREADS=$(LAYOUT_THREADS) LAYOUT_DB=$(ECO21_FINAL_ODB) NETLIST_OUT=$@ \
		$(ECO21_PNR) flow/write_netlist.tcl > $(ECO21_LAYOUT_DIR)/logs/final_netlist.log 2>&1 \
		|| { tail -20 $(ECO21_LAYOUT_DIR)/logs/final_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no netlist written, see $(ECO21_LAYOUT_DIR)/logs/final_netlist.log"; exit 1; }

# EQUIVALENCE
# The patched netlist against the patched RTL, as synth-equiv does for 2.0.
.PHONY: eco21-synth-equiv

eco21-synth-equiv: eco21-synth
	$(MAKE) --no-print-directory synth-equiv EQ_NETLIST=$(ECO21_NETLIST) EQ_RTL_FILES="$(ECO21_RTL_FILES)" \
		EQ_STAGES=$(ECO21_SYNTH_DIR)/stages EQ_DIR=$(ECO21_DIR)/eqcheck LANES=4

# SLACK THROUGH THE USED SPARES
# Each corner and mode in a session of its own, with the parasitics of a whole sign-off run.
ECO21_SIGNOFF_DIR ?= $(BUILD)/signoff/driftwood_sic4_eco
ECO21_PATHS = $(ECO21_LAYOUT_DIR)/reports/spare_paths.txt

.PHONY: eco21-spare-paths

eco21-spare-paths: eco21-layout
	@rm -f $(ECO21_PATHS)
	@for corner in SS TT FF; do for mode in func shift; do \
		log=$(ECO21_LAYOUT_DIR)/logs/spare_paths_$${mode}_$$corner.log; \
		$(ECO21_ENV) THREADS=2 CORNER=$$corner MODE=$$mode SDC=constraints/$$mode.sdc LAYOUT_DB=$(ECO21_FINAL_ODB) \
			SPEF=$(ECO21_SIGNOFF_DIR)/parasitics/$$corner.spef SPARES_USED=$(ECO21_LAYOUT_DIR)/reports/spares_used.txt \
			$(ECO21_PNR) eco/2.1/spare_paths.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^through' $$log >> $(ECO21_PATHS) || { echo "no path through the used spares in $$log"; exit 1; }; \
	done; done
	@cat $(ECO21_PATHS) | cut -c1-90
