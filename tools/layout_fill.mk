# FILL
# Fillers close every row of the routed layout, and late cells join the supplies.
FINAL_ODB = $(LAYOUT_DIR)/7_final.odb
FINAL_DEF = $(LAYOUT_DIR)/final.def
FILL_INPUTS = $(LAYOUT_DIR)/6_eco.sha256 $(LAYOUT_SDC) $(FLOW_COMMON) flow/corners.tcl flow/fill.tcl \
	tools/layout_fill.mk

.PHONY: fill

fill: $(FINAL_DEF)

$(LAYOUT_DIR)/7_final.sha256: $(LAYOUT_DIR)/6_eco.sha256 FORCE
	$(call stage_stamp,$(FILL_INPUTS))

$(FINAL_ODB) $(FINAL_DEF) &: $(LAYOUT_DIR)/7_final.sha256 | $(ECO_ODB)
	@rm -f $(FINAL_ODB) $(FINAL_DEF)
	$(call measured_stage_run,fill,6_eco.odb)

# FINAL NETLIST
# The netlist of the filled layout, without supply pins, taps and fillers, for the equivalence
# check and the scan shift simulation.
FINAL_NETLIST = $(LAYOUT_DIR)/final.v

.PHONY: final-netlist

final-netlist: $(FINAL_NETLIST)

$(FINAL_NETLIST): $(FINAL_ODB) flow/write_netlist.tcl
	@rm -f $@
	THREADS=$(LAYOUT_THREADS) LAYOUT_DB=$(FINAL_ODB) NETLIST_OUT=$@ \
		$(PNR) flow/write_netlist.tcl > $(LAYOUT_DIR)/logs/final_netlist.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/final_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no netlist written, see $(LAYOUT_DIR)/logs/final_netlist.log"; exit 1; }
