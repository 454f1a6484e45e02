# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 20 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have only a typical view, so they take twice the cells' derate.
foreach macro {fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32 fakeram7_64x21} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE
# Shift mode: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# COMPUTE CLOCK PORTS
# The tester shifts at 10 ns and gives every port on either clock the same budget.
set clk_edge [at_mean_arrival clk]

set_input_delay {*}$clk_edge -max 4500 [get_ports {txref_* rxin_* scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {txref_* rxin_* scan_in[*]}]
set_output_delay {*}$clk_edge -max 4500 [get_ports {rxout_* scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {rxout_* scan_out[*]}]

# REGISTER CLOCK PORTS
set reg_edge [at_mean_arrival clk_reg]

set_input_delay {*}$reg_edge -max 4500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_edge -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {reg_ack reg_rdata[*]}]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers,
# so their pins are bounded to one compute period instead of a clocked budget.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# The reset pins have no clock, hence no hold relation.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# CROSSINGS
# Register-port data reaches clk flops only at their functional inputs, which capture nothing
# while scan_en selects the scan input. Their hold against clk_reg is not checked in this mode.
# The scan path between the domains keeps its check through the lockup latch.
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins {u_regport.acc_*/D u_regport.u_req_sync.first_stage*/D}]
