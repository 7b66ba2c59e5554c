# Feijoa-CLE scan shift mode

# Clocks
# The tester drives both clock pins from one shift clock, in phase at the pins, so paths between the two trees are
# timed as paths of one clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode is held high, which hands the resets to the pins
# Scan enable is left free, because the tester switches it between shift and capture against the shift clock.
set_case_analysis 1 [get_ports test_mode]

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
set core_inputs [get_ports {rx_req_valid rx_req_key* rx_req_tag* tx_req_valid tx_req_key* tx_req_tag* cmd_valid cmd_op cmd_key* ctx_req_ready ctx_rsp_* scan_en test_mode}]
set core_outputs [get_ports {rx_req_ready tx_req_ready rx_res_* tx_res_* cmd_ready cmd_done_* ctx_req_valid ctx_req_index*}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB clock ports, including the APB scan chain
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# The tester holds both resets inactive while the chains shift
# In test mode the resets pass the synchronizers and reach the ready outputs without a register, so a reset that moved
# during shift would be a path from pin to pin.
set_case_analysis 1 [get_ports {rst_n apb_rst_n}]

# Functional crossings between the two clocks stay bounded while both shift
# The bounds end on the registers that cross, the synchronizers' first stages and the APB read data, because a bound
# between the clocks would also take in scan_en, which the tester times against the one shift clock.
set core_to_apb [get_pins {u_apb.u_status_sync.sync_stage1*/D u_apb.read_data*/D}]
set apb_to_core [get_pins {u_apb.u_request_sync.sync_stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_apb
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $apb_to_core
set_false_path -hold -from [get_clocks clk] -to $core_to_apb
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core
