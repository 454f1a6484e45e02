EQ_NETLIST ?= $(NETLIST)
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_STAGES ?= $(BUILD)/synth/stages
EQ_DIR = $(BUILD)/eqcheck
EQ_WALL_S ?= 3600

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))) \
	$(foreach macro,fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21,$(EQ_LIB_DIR)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

.PHONY: synth-equiv
.SECONDEXPANSION:

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with every input one level below. Where the RTL reads past
# the end of a vector the reference holds x, and the netlist may take any value
# there, as gatesyn help ref advises.
synth-equiv: $$(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top driftwood_sic $(addprefix --lib ,$(EQ_LIBS)) $(if $(LANES),-G LANES=$(LANES)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES) \
		> $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eq_strip_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then \
		golden_x=dont_care; \
		echo "the reference holds unknown values, so an x of the RTL may match any value:"; \
		grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(EQ_DIR)/in/findings.txt; \
	fi; \
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'driftwood_sic'" \
		"verilog_design2_top: 'driftwood_sic'" \
		"liberty_files: [$(EQ_LIST)]" \
		"mode: replace" \
		"golden_x: $$golden_x" \
		"coarse_cells: true" \
		"clock: ['clk', 'clk_reg']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQ_WALL_S)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status

clean::
	rm -rf $(EQ_DIR)

# FINAL NETLIST AGAINST THE SYNTHESIZED ONE
# Each placement copy and its original are mapped onto the synthesized register by a hint line
# made from the cloning report. eqcheck gives no answer here (see README.rst), so CI runs the
# open-tool check in its place and this target stands for the record.
FINAL_EQ_DIR = $(BUILD)/final-equiv
FINAL_EQ_REF ?= $(NETLIST)
FINAL_EQ_NET ?= $(FINAL_NETLIST)
CLONE_REPORT = $(LAYOUT_DIR)/clone_report.txt

.PHONY: final-equiv

final-equiv: $$(FINAL_EQ_REF) $$(FINAL_EQ_NET)
	rm -rf $(FINAL_EQ_DIR)
	mkdir -p $(FINAL_EQ_DIR)/in
	python3 tools/eq_strip_ports.py $(FINAL_EQ_REF) $(FINAL_EQ_DIR)/in/synth.v scan_out
	python3 tools/eq_strip_ports.py $(FINAL_EQ_NET) $(FINAL_EQ_DIR)/in/net.v scan_out
	python3 tools/eq_clone_hints.py $(FINAL_EQ_DIR)/in/synth.v $(FINAL_EQ_DIR)/in/net.v $(CLONE_REPORT) \
		$(FINAL_EQ_DIR)/in/hints.lec
	printf '%s\n' \
		"input_paths: ['in/synth.v', 'in/net.v']" \
		"verilog_design1_top: 'driftwood_sic'" \
		"verilog_design2_top: 'driftwood_sic'" \
		"liberty_files: [$(EQ_LIST)]" \
		"mode: replace" \
		"clock: ['clk', 'clk_reg']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {rst_n: 0, rst_reg_n: 0}" \
		"reset_cycles: 20" \
		"hints: ['in/hints.lec']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQ_WALL_S)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(FINAL_EQ_DIR)/job.yaml
	cd $$(realpath $(FINAL_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status

clean::
	rm -rf $(FINAL_EQ_DIR)
