SYNTH_DIR = $(BUILD)/synth
SYNTH_INPUTS = design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/synth.mk
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

.PHONY: synth FORCE

synth: $(NETLIST)

# The stamp is rewritten only when the inputs' contents change, so dates alone never rerun synthesis.
$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "LANES=$(LANES)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages $@
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_DIR)/rtl.f constraints/func.sdc "$(LANES)" \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

clean::
	rm -rf $(SYNTH_DIR)
