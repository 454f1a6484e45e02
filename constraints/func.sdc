# CLOCKS
create_clock -name clk -period 678 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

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
# Functional mode: shift is timed in its own mode, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# COMPUTE CLOCK PORTS
set clk_edge [at_mean_arrival clk]

set_input_delay {*}$clk_edge -max 305 [get_ports {txref_tvalid txref_tdata[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {txref_tvalid txref_tdata[*]}]
set_input_delay {*}$clk_edge -max 270 [get_ports {rxin_tvalid rxin_tdata[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {rxin_tvalid rxin_tdata[*]}]
set_output_delay {*}$clk_edge -max 305 [get_ports {rxout_tvalid rxout_tdata[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {rxout_tvalid rxout_tdata[*]}]

# Scan outputs carry nothing in this mode, but keep the stream budget so that
# the chain ends stay close to the west edge.
set_output_delay {*}$clk_edge -max 305 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]

# REGISTER CLOCK PORTS
set reg_edge [at_mean_arrival clk_reg]

set_input_delay {*}$reg_edge -max 4500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_edge -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan inputs carry nothing in this mode. Every chain starts on register-port
# flops, so the inputs take the register port's budget.
set_input_delay {*}$reg_edge -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[*]}]

# CROSSINGS
# clk_reg and clk are asynchronous. Every crossing between them goes through a
# synchronizer or is qualified by one, so setup is bounded to one compute period
# to keep the synchronizer's settling time and the data skew, and hold is not checked.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers,
# so their pins are bounded to one compute period instead of a clocked budget.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# The reset pins have no clock, hence no hold relation.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
