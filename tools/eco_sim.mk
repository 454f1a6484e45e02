ECO_RESET_RTL ?= 1.1
ECO_LANES = $(if $(LANES),$(LANES),3)
ECO_RESET_RUN = reset-random-$(ECO_RESET_RTL)-seed$(RESET_SEED)-lanes$(ECO_LANES)
ECO_RESET_SRC = $(if $(filter 2.2,$(ECO_RESET_RTL)),$(R22_SRC),$(if $(filter 2.1,$(ECO_RESET_RTL)),$(ECO21_SRC),$(ECO_SRC)))
ECO_RESET_DIR = $(if $(filter 2.2,$(ECO_RESET_RTL)),$(R22_DIR),$(if $(filter 2.1,$(ECO_RESET_RTL)),$(ECO21_DIR),$(ECO_DIR)))/$(ECO_RESET_RUN)
ECO_PENDING ?= $(if $(filter 1.0,$(ECO_RESET_RTL)),signoff/pending,$(if $(filter 2.2,$(ECO_RESET_RTL)),power/2.2/pending,$(if $(filter 2.1,$(ECO_RESET_RTL)),eco/2.1/pending,eco/pending)))
ECO_RESET_FILES = $(if $(filter 1.0,$(ECO_RESET_RTL)),$(SIM_FILES),$(addprefix $(ECO_RESET_SRC)/,$(RTL_FILES)) \
	$(addprefix $(ECO_RESET_SRC)/,$(sort $(wildcard rtl/macro/*.sv))))

.PHONY: eco-reset-random

# The patched reset bench from a random start, on the patched RTL or, with ECO_RESET_RTL=1.0, on
# rtl/ as committed, and with ECO_RESET_RTL=2.1 or 2.2 that copy's bench on its RTL. A miss passes only
# where ECO_PENDING names its key, and the run then ends open.
eco-reset-random: sim-tools eco-src $(if $(filter 2.1,$(ECO_RESET_RTL)),eco21-src) $(if $(filter 2.2,$(ECO_RESET_RTL)),r22-src)
	@case "$(ECO_RESET_RTL)" in 1.0|1.1|2.1|2.2) ;; *) echo "eco-reset-random: ECO_RESET_RTL is 1.0, 1.1, 2.1 or 2.2, not $(ECO_RESET_RTL)"; exit 1;; esac
	@test -f "$(ECO_PENDING)" || { echo "$(ECO_RESET_RUN): FAIL, no pending file $(ECO_PENDING)"; exit 1; }
	@rm -rf $(ECO_RESET_DIR)
	@mkdir -p $(ECO_RESET_DIR)
	@printf '%s\n' $(ECO_RESET_FILES) $(ECO_RESET_SRC)/tests/reset/reset_random_tb.sv "-v $(SIM_ICG_MODEL)" \
		> $(ECO_RESET_DIR)/files.f
	@start=$$(date +%s); \
	$(SIM) sim -f $(ECO_RESET_DIR)/files.f --top reset_random_tb -G LANES=$(ECO_LANES) \
		--timescale 1ns/1ps --seed $(RESET_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
		--two-state=random:$(RESET_SEED) --two-state-module driftwood_sic > $(ECO_RESET_DIR)/sim.log 2>&1; \
	status=$$?; \
	echo "$(ECO_RESET_RUN): $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO_RESET_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -qE '^reset-random: (PASS|[0-9]+ misses)$$' $(ECO_RESET_DIR)/sim.log; then \
		grep -m 20 -e 'reset-random' -e 'rror' $(ECO_RESET_DIR)/sim.log; \
		echo "$(ECO_RESET_RUN): FAIL, exit $$status, $(ECO_RESET_DIR)/sim.log"; \
		exit 1; \
	fi; \
	keys=$$(sed -n 's/^reset-random: miss \([a-z_]*\):.*/\1/p' $(ECO_RESET_DIR)/sim.log | sort -u); \
	if grep -qE '^reset-random: [0-9]+ misses$$' $(ECO_RESET_DIR)/sim.log && [ -z "$$keys" ]; then \
		echo "$(ECO_RESET_RUN): FAIL, misses counted but no key reported, $(ECO_RESET_DIR)/sim.log"; \
		exit 1; \
	fi; \
	unlisted=""; \
	for key in $$keys; do \
		if awk '{print $$1}' $(ECO_PENDING) | grep -qx "$$key"; then \
			echo "$(ECO_RESET_RUN): open, $$key is listed in $(ECO_PENDING)"; \
		else unlisted="$$unlisted $$key"; fi; \
	done; \
	grep -m 20 '^reset-random: miss' $(ECO_RESET_DIR)/sim.log; \
	grep -E '^reset-random: (LANES .*|[0-9]+ misses)$$' $(ECO_RESET_DIR)/sim.log; \
	if [ -n "$$unlisted" ]; then echo "$(ECO_RESET_RUN): FAIL, misses not listed in $(ECO_PENDING):$$unlisted"; exit 1; fi; \
	if [ -n "$$keys" ]; then echo "$(ECO_RESET_RUN): open," $$keys; else echo "$(ECO_RESET_RUN): PASS"; fi

# The 2.2 bench's INFO case on the 2.1 RTL must fail, since it expects REVISION 2: a pass there would
# mean that the case no longer tells the two layouts apart.
R22_INFO_DIR = $(R22_DIR)/info-on-2.1

.PHONY: r22-info-open

r22-info-open: sim-tools r22-src eco21-src
	@rm -rf $(R22_INFO_DIR)
	@mkdir -p $(R22_INFO_DIR)
	@printf '%s\n' $(addprefix $(ECO21_SRC)/,$(RTL_FILES)) $(sort $(wildcard rtl/macro/*.sv)) \
		$(R22_SRC)/tb/driftwood_sic_tb.sv "-v $(SIM_ICG_MODEL)" > $(R22_INFO_DIR)/files.f
	@$(SIM) sim -f $(R22_INFO_DIR)/files.f --top driftwood_sic_tb $(SIM_OPTIONS) +test=info +period_ns=0.678 \
		> $(R22_INFO_DIR)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '(LANES 4, REVISION 1), expected LANES 4, REVISION 2' $(R22_INFO_DIR)/sim.log; then \
		echo "r22-info-open: the 2.2 bench's +test=info fails on the 2.1 RTL, as it must:"; \
		grep -m 1 'REVISION 1), expected' $(R22_INFO_DIR)/sim.log; \
	else \
		echo "r22-info-open: FAIL, the 2.2 bench's +test=info does not fail on INFO on the 2.1 RTL (exit $$status, $(R22_INFO_DIR)/sim.log)"; \
		exit 1; \
	fi
