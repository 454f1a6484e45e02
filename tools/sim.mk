SIM = poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_LANES ?= 2 3 4 5 6
SIM_ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES = $(RTL_FILES) $(sort $(wildcard rtl/macro/*.sv))
SIM_OPTIONS = --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

FOURSTATE_DIR = $(BUILD)/fourstate
LANES_DIR = $(BUILD)/lanes

.PHONY: fourstate lanes sim-tools

# A missing simulator or cell model stops the run before any bench is built.
sim-tools:
	@command -v $(SIM) > /dev/null || { echo "sim: $(SIM) not found"; exit 1; }
	@test -f "$(SIM_ICG_MODEL)" || { echo "sim: clock-gate cell model not found: $(SIM_ICG_MODEL)"; exit 1; }

# Every flop and memory starts unknown, and the log must hold the PASS line.
fourstate: sim-tools
	@rm -rf $(FOURSTATE_DIR)
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(SIM_FILES) tests/fourstate/fourstate_tb.sv "-v $(SIM_ICG_MODEL)" > $(FOURSTATE_DIR)/files.f
	@start=$$(date +%s); \
	$(SIM) sim -f $(FOURSTATE_DIR)/files.f --top fourstate_tb $(if $(LANES),-G LANES=$(LANES)) $(SIM_OPTIONS) \
		> $(FOURSTATE_DIR)/sim.log 2>&1; \
	status=$$?; \
	echo "fourstate: $$(( $$(date +%s) - start )) s, exit $$status" >> $(FOURSTATE_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'fourstate: PASS' $(FOURSTATE_DIR)/sim.log; then \
		tail -20 $(FOURSTATE_DIR)/sim.log; \
		if [ $$status -ne 0 ]; then echo "fourstate: FAIL, exit $$status"; else echo "fourstate: FAIL, no PASS line"; fi; \
		exit 1; \
	fi; \
	tail -3 $(FOURSTATE_DIR)/sim.log

# Each lane count runs to the end even when an earlier one failed.
lanes: sim-tools
	@rm -rf $(LANES_DIR)
	@mkdir -p $(LANES_DIR)
	@printf '%s\n' $(SIM_FILES) tests/lanes/lanes_tb.sv "-v $(SIM_ICG_MODEL)" > $(LANES_DIR)/files.f
	@failed=""; \
	for count in $(SIM_LANES); do \
		log=$(LANES_DIR)/lanes_$$count.log; \
		start=$$(date +%s); \
		$(SIM) sim -f $(LANES_DIR)/files.f --top lanes_tb -G LANES=$$count $(SIM_OPTIONS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -qx "lanes $$count: PASS" $$log; then \
			echo "lanes $$count: PASS ($$(( $$(date +%s) - start )) s)"; \
		else \
			if [ $$status -ne 0 ]; then echo "lanes $$count: FAIL, exit $$status, $$log"; \
			else echo "lanes $$count: FAIL, no PASS line in $$log"; fi; \
			grep -m 5 -e 'ERROR' -e 'rror:' $$log; \
			failed="$$failed $$count"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "lanes: failed for$$failed"; exit 1; fi

clean::
	rm -rf $(FOURSTATE_DIR) $(LANES_DIR)
