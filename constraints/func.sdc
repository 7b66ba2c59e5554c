# Feijoa-CLE functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable and test mode are held low in functional operation, which also selects the synchronized resets
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so it gets twice the derate of the cells
# The delay derate scales its access time; the check derate raises the setup and hold times at its inputs by 10%
# (50 ps to 55 ps). The early check derate is 1.10, not 0.90, since a larger hold time is the pessimistic side.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Core clock ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup requests from the parser
set lookup_inputs [get_ports {rx_req_valid rx_req_key* rx_req_tag* tx_req_valid tx_req_key* tx_req_tag*}]
set_input_delay {*}$outside -max 400 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max 400 [get_ports {rx_req_ready tx_req_ready}]
set_output_delay {*}$outside -min 0 [get_ports {rx_req_ready tx_req_ready}]

# Lookup results to the context fetch
set_output_delay {*}$outside -max 500 [get_ports {rx_res_* tx_res_*}]
set_output_delay {*}$outside -min 0 [get_ports {rx_res_* tx_res_*}]

# Commands and context reads
set host_inputs [get_ports {cmd_valid cmd_op cmd_key* ctx_req_ready ctx_rsp_*}]
set host_outputs [get_ports {cmd_ready cmd_done_* ctx_req_valid ctx_req_index*}]
set_input_delay {*}$outside -max 450 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 550 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Test ports of the core chains (chains 0 to 15)
set test_inputs [get_ports {scan_en test_mode}]
set test_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend test_inputs [get_ports "scan_in\[$chain\]"]
    lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# APB clock ports, including the APB scan chain
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$outside -max 2000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Resets are asserted asynchronously and pass a two-flop synchronizer, so they get a bound instead of a budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Crossings between the core and APB clocks go through synchronizers or registers held by a synchronized handshake
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
