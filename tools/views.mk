VIEWS_DIR = $(BUILD)/views
VIEWS_LAYOUT_DIR ?= $(BUILD)/layout
VIEWS_DB ?= $(VIEWS_LAYOUT_DIR)/7_final.odb
VIEWS_DB_STAMP = $(VIEWS_DB:.odb=.sha256)
VIEWS_GDS ?= $(VIEWS_LAYOUT_DIR)/driftwood_sic.gds
VIEWS_THREADS = 4
VIEWS_FUNC_SDC = constraints/func.sdc
VIEWS_PORTS = $(VIEWS_DIR)/ports.txt
VIEWS_ENV = THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)
views_checked = $(patsubst %.new,%,$(notdir $(firstword $(1))))
views_check = /usr/bin/time -o $(VIEWS_DIR)/logs/check_$(1)_$(call views_checked,$(2)).time \
	-f "check $(1) $(call views_checked,$(2)): %e s, %M kB peak" tclsh flow/views_check.tcl $(1) $(2)

VIEWS_BLOCK = $(addprefix $(VIEWS_DIR)/,driftwood_sic.lef driftwood_sic.v driftwood_sic_pg.v \
	driftwood_sic.sdc driftwood_sic.spef ports.txt slack.txt)
VIEWS_SS_LIB = $(VIEWS_DIR)/driftwood_sic_ss.lib
VIEWS_FF_LIB = $(VIEWS_DIR)/driftwood_sic_ff.lib
VIEWS_ALL = $(filter-out %.txt,$(VIEWS_BLOCK)) $(VIEWS_SS_LIB) $(VIEWS_FF_LIB) $(VIEWS_DIR)/driftwood_sic.gds

VIEWS_COMMON = $(VIEWS_FUNC_SDC) $(FLOW_SETTINGS_FILES) flow/views_load.tcl flow/views_check.tcl tools/views.mk
BLOCK_VIEW_INPUTS = $(VIEWS_DB_STAMP) $(VIEWS_COMMON) flow/views.tcl flow/views_cover.tcl
MODEL_VIEW_INPUTS = $(VIEWS_DIR)/block.sha256 $(VIEWS_COMMON) flow/views_timing.tcl
SDC_VIEW_INPUTS = $(VIEWS_DIR)/block.sha256 $(VIEWS_COMMON) flow/views_sdc_check.tcl

.PHONY: views

views: $(VIEWS_ALL) $(VIEWS_DIR)/corners.txt $(VIEWS_DIR)/sdc_check.txt
	@ls -l $(VIEWS_ALL)
	@cat $(VIEWS_DIR)/logs/*.time

# A database is taken with the stamp of its layout stage, and its path goes into every stamp, so
# naming another database reruns the views.
define views_stamp
	@mkdir -p $(VIEWS_DIR)/logs
	@{ sha256sum $(1); echo "database $(VIEWS_DB)"; laypnr -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A session that fails leaves no output behind, so the next make runs it again.
define views_session
	@rm -f $(3)
	@$(VIEWS_ENV) VIEWS_CORNERS="$(4)" VIEWS_SDC=$(5) \
		/usr/bin/time -f "$(1): %e s, %M kB peak" -o $(VIEWS_DIR)/logs/$(1).time \
		$(PNR) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
		|| { rm -f $(3); tail -30 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@cat $(VIEWS_DIR)/logs/$(1).time
endef

# BLOCK VIEWS
# Abstract, netlists, constraints and parasitics come from one session with SS and FF loaded as
# in the layout stages, so the constraints pick the same reference registers.
$(VIEWS_DIR)/block.sha256: $(VIEWS_DB_STAMP) FORCE
	$(call views_stamp,$(BLOCK_VIEW_INPUTS))

$(VIEWS_BLOCK) &: $(VIEWS_DIR)/block.sha256 | $(VIEWS_DB)
	$(call views_session,views_block,flow/views.tcl,$(VIEWS_BLOCK),ss ff,$(VIEWS_FUNC_SDC))
	@{ $(call views_check,lef,$(VIEWS_DIR)/driftwood_sic.lef $(VIEWS_PORTS)) \
		&& $(call views_check,verilog,$(VIEWS_DIR)/driftwood_sic.v $(VIEWS_PORTS)) \
		&& $(call views_check,verilog_pg,$(VIEWS_DIR)/driftwood_sic_pg.v $(VIEWS_PORTS)) \
		&& $(call views_check,sdc,$(VIEWS_DIR)/driftwood_sic.sdc) \
		&& $(call views_check,spef,$(VIEWS_DIR)/driftwood_sic.spef); } \
		|| { rm -f $(VIEWS_BLOCK); exit 1; }

# The written constraints are read alone, in place of the functional ones, and must time the
# block to the same worst slacks at both corners.
$(VIEWS_DIR)/sdc_check.sha256: $(VIEWS_DIR)/block.sha256 FORCE
	$(call views_stamp,$(SDC_VIEW_INPUTS))

$(VIEWS_DIR)/sdc_check.txt: $(VIEWS_DIR)/sdc_check.sha256 | $(VIEWS_BLOCK) $(VIEWS_FF_LIB)
	$(call views_session,views_sdc_check,flow/views_sdc_check.tcl,$@,ss ff,$(VIEWS_DIR)/driftwood_sic.sdc)
	@grep '^worst slack' $(VIEWS_DIR)/logs/views_sdc_check.log > $@ || { rm -f $@; exit 1; }
	@cat $@

# TIMING MODELS
# Each corner is written by a fresh session, and the FF model must come out faster than the SS
# one. The driving cell is taken out of the models' constraints, since the model would count it
# into every arc, and the top brings its own drivers.
$(VIEWS_DIR)/model.sha256: $(VIEWS_DIR)/block.sha256 FORCE
	$(call views_stamp,$(MODEL_VIEW_INPUTS))

$(VIEWS_DIR)/model.sdc: $(VIEWS_DIR)/model.sha256
	@awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' \
		$(VIEWS_FUNC_SDC) > $@.new
	@$(call views_check,model_sdc,$@.new) || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(VIEWS_SS_LIB): $(VIEWS_DIR)/model.sha256 $(VIEWS_DIR)/model.sdc | $(VIEWS_BLOCK)
	$(call views_session,views_ss,flow/views_timing.tcl,$@,ss,$(VIEWS_DIR)/model.sdc)
	@$(call views_check,lib,$@ $(VIEWS_PORTS)) || { rm -f $@; exit 1; }

$(VIEWS_FF_LIB): $(VIEWS_DIR)/model.sha256 $(VIEWS_DIR)/model.sdc | $(VIEWS_BLOCK) $(VIEWS_SS_LIB)
	$(call views_session,views_ff,flow/views_timing.tcl,$@,ff,$(VIEWS_DIR)/model.sdc)
	@$(call views_check,lib,$@ $(VIEWS_PORTS)) || { rm -f $@; exit 1; }

$(VIEWS_DIR)/corners.txt: $(VIEWS_DIR)/model.sha256 | $(VIEWS_SS_LIB) $(VIEWS_FF_LIB)
	@rm -f $@
	@$(call views_check,corners,$(VIEWS_SS_LIB) $(VIEWS_FF_LIB)) > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# LAYOUT
# The copy is compared on content, so a GDS named by another path replaces it even when older.
$(VIEWS_DIR)/driftwood_sic.gds: $(VIEWS_GDS) FORCE
	@mkdir -p $(VIEWS_DIR)/logs
	@if ! cmp -s $< $@; then \
		cp $< $@.new && $(call views_check,gds,$@.new) && mv $@.new $@ || { rm -f $@.new $@; exit 1; }; \
	fi

clean::
	rm -rf $(VIEWS_DIR)
