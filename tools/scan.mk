SCAN_DIR = $(BUILD)/scan
SCAN_LAYOUT_DIR ?= $(BUILD)/layout
SCAN_ODB = $(SCAN_LAYOUT_DIR)/2_place.odb
SCAN_CHAIN_REPORT ?= $(SCAN_LAYOUT_DIR)/reports/scan_chains.txt
SCAN_NETLIST = $(SCAN_DIR)/placed.v
SCAN_BENCH ?= tests/scan/scan_shift_tb.sv
SCAN_CHAIN_COUNT = 8
SCAN_THREADS ?= 2
SCAN_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(foreach group,AO INVBUF OA SIMPLE,$(SCAN_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	$(SCAN_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-shift scan-tools

scan-tools:
	@for tool in laypnr poppy python3; do \
		command -v $$tool > /dev/null || { echo "scan shift: $$tool not found"; exit 1; }; \
	done
	@for model in $(SCAN_MODELS); do \
		test -f $$model || { echo "scan shift: cell model not found: $$model"; exit 1; }; \
	done

# laypnr writes the placed netlist without supply pins, and taps and fillers are left out.
$(SCAN_NETLIST): $(SCAN_ODB) flow/write_netlist.tcl | scan-tools
	@mkdir -p $(SCAN_DIR)
	@rm -f $@
	THREADS=$(SCAN_THREADS) LAYOUT_DB=$(SCAN_ODB) NETLIST_OUT=$@ \
		laypnr -exit flow/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "scan shift: no netlist written, see $(SCAN_DIR)/netlist.log"; exit 1; }

# The bench reads each chain length as a plusarg. A report without exactly one line for each
# chain stops the run before the simulator starts.
scan-shift: $(SCAN_NETLIST) scan-tools
	@test -f $(SCAN_CHAIN_REPORT) || { echo "scan shift: no chain report $(SCAN_CHAIN_REPORT)"; exit 1; }
	@awk -v chains=$(SCAN_CHAIN_COUNT) ' \
		$$1 == "chain" && $$3 == "length" && $$2 ~ /^[0-9]+$$/ && $$2 < chains && $$4 ~ /^[0-9]+$$/ && !($$2 in seen) { seen[$$2] = 1; \
			printf "+scan_length%s=%s\n", $$2, $$4; next } \
		{ print "scan shift: unexpected line in chain report: " $$0 > "/dev/stderr"; bad = 1 } \
		END { for (i = 0; i < chains; i++) if (!(i in seen)) { \
			print "scan shift: chain " i " missing from report" > "/dev/stderr"; bad = 1 } exit bad }' \
		$(SCAN_CHAIN_REPORT) > $(SCAN_DIR)/lengths.f
	python3 tests/scan/vt_cells.py $(SCAN_DIR)/vt_cells.v $(SCAN_MODELS)
	@printf '%s\n' $(SCAN_NETLIST) $(sort $(wildcard rtl/macro/*.sv)) $(SCAN_BENCH) \
		"-v $(SCAN_DIR)/vt_cells.v" $(foreach model,$(SCAN_MODELS),"-v $(model)") > $(SCAN_DIR)/files.f
	@start=$$(date +%s); \
	poppy sim -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/lengths.f --top scan_shift_tb -nospecify \
		--timescale 1ns/1ps --seed 1 --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
		> $(SCAN_DIR)/sim.log 2>&1; \
	status=$$?; \
	echo "scan shift: $$(( $$(date +%s) - start )) s, exit $$status" >> $(SCAN_DIR)/sim.log; \
	grep -E '^scan [0-9]+: ' $(SCAN_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'scan shift: PASS' $(SCAN_DIR)/sim.log; then \
		grep -vE '^scan [0-9]+: ' $(SCAN_DIR)/sim.log | tail -20; \
		if [ $$status -ne 0 ]; then echo "scan shift: FAIL, exit $$status"; else echo "scan shift: FAIL, no PASS line"; fi; \
		exit 1; \
	fi; \
	tail -2 $(SCAN_DIR)/sim.log

clean::
	rm -rf $(SCAN_DIR)
