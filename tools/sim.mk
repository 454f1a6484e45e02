SIM = poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_LANES ?= 2 3 4 5 6
SIM_ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES = $(RTL_FILES) $(sort $(wildcard rtl/macro/*.sv))
SIM_OPTIONS = --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE_BENCH ?= tests/fourstate/fourstate_tb.sv
LANES_BENCH ?= tests/lanes/lanes_tb.sv
LANES_DIR = $(BUILD)/lanes
RESET_SEED ?= 7
RESET_RUN = reset-random-seed$(RESET_SEED)
RESET_DIR = $(BUILD)/$(RESET_RUN)

.PHONY: fourstate lanes reset-random sim-tools

# A missing simulator or cell model stops the run before any bench is built.
sim-tools:
	@command -v $(SIM) > /dev/null || { echo "sim: $(SIM) not found"; exit 1; }
	@test -f "$(SIM_ICG_MODEL)" || { echo "sim: clock-gate cell model not found: $(SIM_ICG_MODEL)"; exit 1; }

# Every flop and memory starts unknown, and the log must hold the PASS line.
fourstate: sim-tools
	@rm -rf $(FOURSTATE_DIR)
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(SIM_FILES) $(FOURSTATE_BENCH) "-v $(SIM_ICG_MODEL)" > $(FOURSTATE_DIR)/files.f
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
	@printf '%s\n' $(SIM_FILES) $(LANES_BENCH) "-v $(SIM_ICG_MODEL)" > $(LANES_DIR)/files.f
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

# The block starts from random register and memory contents drawn from RESET_SEED, which also
# seeds the bench. A miss passes only where signoff/pending names its key.
reset-random: sim-tools
	@rm -rf $(RESET_DIR)
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(SIM_FILES) tests/reset/reset_random_tb.sv "-v $(SIM_ICG_MODEL)" > $(RESET_DIR)/files.f
	@start=$$(date +%s); \
	$(SIM) sim -f $(RESET_DIR)/files.f --top reset_random_tb $(if $(LANES),-G LANES=$(LANES)) \
		--timescale 1ns/1ps --seed $(RESET_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
		--two-state=random:$(RESET_SEED) --two-state-module driftwood_sic > $(RESET_DIR)/sim.log 2>&1; \
	status=$$?; \
	echo "$(RESET_RUN): $$(( $$(date +%s) - start )) s, exit $$status" >> $(RESET_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -qE '^reset-random: (PASS|[0-9]+ misses)$$' $(RESET_DIR)/sim.log; then \
		grep -m 20 -e 'reset-random' -e 'rror' $(RESET_DIR)/sim.log; \
		echo "$(RESET_RUN): FAIL, exit $$status, $(RESET_DIR)/sim.log"; \
		exit 1; \
	fi; \
	unlisted=""; \
	for key in $$(sed -n 's/^reset-random: miss \([a-z_]*\):.*/\1/p' $(RESET_DIR)/sim.log | sort -u); do \
		if awk '{print $$1}' signoff/pending | grep -qx "$$key"; then echo "$(RESET_RUN): open, $$key is listed"; \
		else unlisted="$$unlisted $$key"; fi; \
	done; \
	grep -m 20 '^reset-random: miss' $(RESET_DIR)/sim.log; \
	if [ -n "$$unlisted" ]; then echo "$(RESET_RUN): FAIL, misses not listed:$$unlisted"; exit 1; fi; \
	echo "$(RESET_RUN): PASS"

clean::
	rm -rf $(BUILD)/reset-random-seed*

clean::
	rm -rf $(FOURSTATE_DIR) $(LANES_DIR)
