LAYOUT_DIR = $(BUILD)/layout
PLACED_DEF = $(LAYOUT_DIR)/placed.def
PLACED_ODB = $(LAYOUT_DIR)/2_place.odb
LAYOUT_THREADS = 8
LAYOUT_SDC = constraints/func.sdc
FLOW_SETTINGS ?= flow/settings.tcl
export FLOW_SETTINGS
# The settings file and those that it sources, whose contents the stages hash.
FLOW_SETTINGS_FILES ?= $(FLOW_SETTINGS)

# laypnr runs every layout stage, and openroad draws the pictures and runs the layout check,
# since laypnr has no picture and its databases open only in laypnr.
PNR = laypnr -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit
LAYOUT_ENV = NETLIST=$(NETLIST) SDC_FILES="$(LAYOUT_SDC)" LAYOUT_DIR=$(LAYOUT_DIR) \
	THREADS=$(LAYOUT_THREADS) DESIGN_JSON=design.json

FLOW_COMMON = $(FLOW_SETTINGS_FILES) flow/libs.tcl flow/units.tcl tools/layout.mk
FLOORPLAN_INPUTS = $(NETLIST) $(LAYOUT_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
GLOBAL_INPUTS = $(LAYOUT_DIR)/1_floorplan.sha256 $(LAYOUT_SDC) $(FLOW_COMMON) flow/load.tcl \
	flow/global_place.tcl
CLONE_INPUTS = $(LAYOUT_DIR)/2_1_global.sha256 $(LAYOUT_SDC) $(FLOW_COMMON) flow/load.tcl flow/clone.tcl \
	flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/2_2_clone.sha256 $(LAYOUT_SDC) $(FLOW_COMMON) flow/load.tcl flow/place.tcl \
	flow/path_report.tcl design.json $(RTL_FILES)

.PHONY: floorplan place layout layout-check FORCE

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(PLACED_DEF) $(LAYOUT_DIR)/placed.png

layout: place

# Each stage hashes its inputs, the stamp of the stage before included, and the stamp is rewritten
# only when that hash changes, so a stage reruns on content and never on dates alone.
define stage_stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	@{ sha256sum $(1); laypnr -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stage_run
	@rm -f $@
	@start=$$(date +%s); \
	$(LAYOUT_ENV) FROM_DB=$(2) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LAYOUT_DIR)/logs/$(1).time
endef

$(LAYOUT_DIR)/1_floorplan.sha256: $(NETLIST) FORCE
	$(call stage_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call stage_run,floorplan,)

$(LAYOUT_DIR)/2_1_global.sha256: $(LAYOUT_DIR)/1_floorplan.sha256 FORCE
	$(call stage_stamp,$(GLOBAL_INPUTS))

$(LAYOUT_DIR)/2_1_global.odb: $(LAYOUT_DIR)/2_1_global.sha256 | $(LAYOUT_DIR)/1_floorplan.odb
	$(call stage_run,global_place,1_floorplan.odb)

$(LAYOUT_DIR)/2_2_clone.sha256: $(LAYOUT_DIR)/2_1_global.sha256 FORCE
	$(call stage_stamp,$(CLONE_INPUTS))

$(LAYOUT_DIR)/2_2_clone.odb: $(LAYOUT_DIR)/2_2_clone.sha256 | $(LAYOUT_DIR)/2_1_global.odb
	$(call stage_run,clone,2_1_global.odb)

$(LAYOUT_DIR)/2_place.sha256: $(LAYOUT_DIR)/2_2_clone.sha256 FORCE
	$(call stage_stamp,$(PLACE_INPUTS))

$(PLACED_ODB) $(PLACED_DEF) &: $(LAYOUT_DIR)/2_place.sha256 | $(LAYOUT_DIR)/2_2_clone.odb
	@rm -f $(PLACED_ODB) $(PLACED_DEF)
	$(call stage_run,place,2_2_clone.odb)

$(LAYOUT_DIR)/picture.sha256: $(LAYOUT_DIR)/2_place.sha256 FORCE
	$(call stage_stamp,$(LAYOUT_DIR)/2_place.sha256 flow/picture.tcl)

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/picture.sha256 | $(PLACED_DEF)
	DEF=$(PLACED_DEF) PNG=$@ \
		$(VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

layout-check: $(PLACED_DEF)
	@DEF=$(PLACED_DEF) CHAIN_REPORT=$(LAYOUT_DIR)/reports/scan_chains.txt $(VIEWER) scripts/check_layout.tcl > $(LAYOUT_DIR)/logs/check.log 2>&1; \
		status=$$?; grep -e '^ok:' -e '^FAIL' -e '^layout check' -e 'Error' $(LAYOUT_DIR)/logs/check.log; exit $$status

clean::
	rm -rf $(LAYOUT_DIR)

# CLOCK TREE AND ROUTING
# These stages load the FF corner beside SS, and record peak memory with the run time. The route
# stage writes its database before the extracted timing, so a failure removes the output again.
CTS_ODB = $(LAYOUT_DIR)/3_cts.odb
GRT_ODB = $(LAYOUT_DIR)/4_grt.odb
ROUTED_ODB = $(LAYOUT_DIR)/5_route.odb
ROUTED_DEF = $(LAYOUT_DIR)/routed.def
ROUTE_COMMON = $(LAYOUT_SDC) $(FLOW_COMMON) flow/corners.tcl flow/stage_report.tcl flow/clock_report.tcl \
	flow/repair.tcl
CTS_INPUTS = $(LAYOUT_DIR)/2_place.sha256 $(ROUTE_COMMON) flow/cts.tcl
GRT_INPUTS = $(LAYOUT_DIR)/3_cts.sha256 $(ROUTE_COMMON) flow/grt.tcl
ROUTE_INPUTS = $(LAYOUT_DIR)/4_grt.sha256 $(ROUTE_COMMON) flow/route.tcl

.PHONY: cts grt route

cts: $(CTS_ODB)

grt: $(GRT_ODB)

route: $(ROUTED_ODB)

define measured_stage_run
	@rm -f $@
	@$(LAYOUT_ENV) FROM_DB=$(2) /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(LAYOUT_DIR)/logs/$(1).time \
		$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { rm -f $@; tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@cat $(LAYOUT_DIR)/logs/$(1).time
endef

$(LAYOUT_DIR)/3_cts.sha256: $(LAYOUT_DIR)/2_place.sha256 FORCE
	$(call stage_stamp,$(CTS_INPUTS))

$(CTS_ODB): $(LAYOUT_DIR)/3_cts.sha256 | $(PLACED_ODB)
	$(call measured_stage_run,cts,2_place.odb)

$(LAYOUT_DIR)/4_grt.sha256: $(LAYOUT_DIR)/3_cts.sha256 FORCE
	$(call stage_stamp,$(GRT_INPUTS))

$(GRT_ODB): $(LAYOUT_DIR)/4_grt.sha256 | $(CTS_ODB)
	$(call measured_stage_run,grt,3_cts.odb)

$(LAYOUT_DIR)/5_route.sha256: $(LAYOUT_DIR)/4_grt.sha256 FORCE
	$(call stage_stamp,$(ROUTE_INPUTS))

$(ROUTED_ODB) $(ROUTED_DEF) &: $(LAYOUT_DIR)/5_route.sha256 | $(GRT_ODB)
	@rm -f $(ROUTED_ODB) $(ROUTED_DEF)
	$(call measured_stage_run,route,4_grt.odb)

# ECO
# Setup repair on the routed database, with the extracted wires of the route stage.
ECO_ODB = $(LAYOUT_DIR)/6_eco.odb
ECO_DEF = $(LAYOUT_DIR)/eco.def
ECO_INPUTS = $(LAYOUT_DIR)/5_route.sha256 $(ROUTE_COMMON) flow/eco.tcl

.PHONY: eco

eco: $(ECO_ODB)

$(LAYOUT_DIR)/6_eco.sha256: $(LAYOUT_DIR)/5_route.sha256 FORCE
	$(call stage_stamp,$(ECO_INPUTS))

$(ECO_ODB) $(ECO_DEF) &: $(LAYOUT_DIR)/6_eco.sha256 | $(ROUTED_ODB)
	@rm -f $(ECO_ODB) $(ECO_DEF)
	$(call measured_stage_run,eco,5_route.odb)
