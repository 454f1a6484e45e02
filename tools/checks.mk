# OWN CHECKS ON THE ROUTED LAYOUT
# The checks read the filled layout as it was built and never rebuild it, so a missing database,
# DEF, SPEF or report is an error in the check itself. own-checks runs every check before it fails.
# The fill stage leaves wires and timing alone, so the ECO stage's parasitics serve.
CHECK_THREADS = 4
CHECK_PNR = laypnr -exit -threads $(CHECK_THREADS)
CHECK_PENDING = signoff/pending
CHECK_DB = 7_final.odb
CHECK_DEF = $(FINAL_DEF)
CHECK_SPEF = eco.spef
CHECK_ENV = $(LAYOUT_ENV) THREADS=$(CHECK_THREADS) PENDING=$(CHECK_PENDING) FROM_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF)
CLOCK_TREE_REPORT = $(LAYOUT_DIR)/reports/clock_tree.txt
OWN_CHECKS = stage-balance clock-tree slvt-share clone-check final-layout-check

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# The log keeps the tool's own lines, and make shows the rest with the run time and peak memory.
define check_run
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@/usr/bin/time -f "$(1): %e s, %M kB peak" -o $(LAYOUT_DIR)/logs/$(1).time env $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1; \
		status=$$?; grep -v -e '^read ' -e '^\[INFO' -e '^generated-by' $(LAYOUT_DIR)/logs/$(1).log; \
		cat $(LAYOUT_DIR)/logs/$(1).time; exit $$status
endef

stage-balance:
	$(call check_run,stage_balance,$(CHECK_ENV) $(CHECK_PNR) scripts/stage_balance.tcl)

# One session a corner, so that neither corner's libraries stand in for the other's.
clock-tree:
	@rm -f $(CLOCK_TREE_REPORT)
	@status=0; for corner in ss ff; do \
		$(MAKE) --no-print-directory clock-tree-corner CORNER=$$corner || status=1; \
	done; exit $$status

.PHONY: clock-tree-corner
clock-tree-corner:
	$(call check_run,clock_tree_$(CORNER),CORNER=$(CORNER) CLOCK_REPORT=$(CLOCK_TREE_REPORT) $(CHECK_ENV) \
		$(CHECK_PNR) scripts/clock_tree.tcl)

slvt-share:
	$(call check_run,slvt_share,DEF=$(CHECK_DEF) ROUTED=1 CHECKS=slvt PENDING=$(CHECK_PENDING) \
		$(CHECK_PNR) scripts/check_layout.tcl)

final-layout-check:
	$(call check_run,final_layout_check,DEF=$(CHECK_DEF) ROUTED=1 CHECKS="utilization macros pins layers scan spares" \
		CHAIN_REPORT=$(LAYOUT_DIR)/reports/scan_chains.txt PENDING=$(CHECK_PENDING) \
		$(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) $(CHECK_PNR) scripts/check_layout.tcl)

clone-check:
	$(call check_run,clone_check,python3 scripts/check_clones.py $(LAYOUT_DIR)/clone_report.txt $(CHECK_PENDING))
