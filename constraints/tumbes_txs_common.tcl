# Clocks, ports and exceptions of both modes, from the periods and budgets that the mode file sets

# clocks
create_clock -name sched_clk -period $sched_period [get_ports sched_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

set_clock_uncertainty -setup 26 [get_clocks sched_clk]
set_clock_uncertainty -setup 24 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {sched_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they take 10% in place of the cells' 5%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set sched_outside [at_mean_arrival sched_clk]
set fab_outside [at_mean_arrival fab_clk]

proc budget_inputs {outside budget ports args} {
    set_input_delay {*}$outside -max $budget {*}$args $ports
    set_input_delay {*}$outside -min 0 {*}$args $ports
}

proc budget_outputs {outside budget ports args} {
    set_output_delay {*}$outside -max $budget {*}$args $ports
    set_output_delay {*}$outside -min 0 {*}$args $ports
}

# command link and status
budget_inputs $sched_outside $command_budget [get_ports {cmd_valid cmd_data[*]}]
budget_outputs $sched_outside $command_budget [get_ports cmd_ready]
budget_outputs $sched_outside $status_budget [get_ports {sts_valid sts_data[*]}]

# payload
budget_inputs $sched_outside $payload_budget [get_ports {pay_tvalid pay_tdata[*] pay_tkeep[*] pay_tlast pay_tuser[*]}]
budget_outputs $sched_outside $payload_budget [get_ports pay_tready]

# transmit and credit
budget_inputs $sched_outside $transmit_budget [get_ports tx_tready]
budget_outputs $sched_outside $transmit_budget [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast tx_tuser[*]}]
budget_inputs $sched_outside $credit_budget [get_ports {crd_valid crd_data[*]}]

# pass-through bus
budget_inputs $fab_outside $passthrough_budget [get_ports {pt_in[*]}]
budget_outputs $fab_outside $passthrough_budget [get_ports {pt_out[*]}]

# scan, chains 0 to 13 on sched_clk and 14 to 15 on fab_clk
budget_inputs $sched_outside $other_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
budget_inputs $fab_outside $other_budget [get_ports {scan_in[14] scan_in[15]}]
budget_outputs $sched_outside $other_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
budget_outputs $fab_outside $other_budget [get_ports {scan_out[14] scan_out[15]}]
budget_inputs $sched_outside $other_budget [get_ports scan_en]
budget_inputs $fab_outside $other_budget [get_ports scan_en] -add_delay

# resets
# The reset bounds below ignore clock latency, so these two delays count from the ideal edge and not from the tree.
budget_inputs {-clock sched_clk} $other_budget [get_ports sched_rst_n]
budget_inputs {-clock fab_clk} $other_budget [get_ports fab_rst_n]

# sched_rst_n is asynchronous and is read only by its three-flop synchronizer. We bound it to the port budget plus
# 500 ps of wire, so the synchronizer sits by its pin and the minimum reset length needs no extra cycle for it.
set_max_delay [expr {$other_budget + 500}] -ignore_clock_latency -from [get_ports sched_rst_n]
# The synchronizer resolves any arrival of sched_rst_n, so the pin has no hold requirement.
set_false_path -hold -from [get_ports sched_rst_n]

# fab_rst_n is asynchronous and is read only by its synchronizer, bounded as sched_rst_n.
set_max_delay [expr {$other_budget + 500}] -ignore_clock_latency -from [get_ports fab_rst_n]
# The synchronizer resolves any arrival of fab_rst_n, so the pin has no hold requirement.
set_false_path -hold -from [get_ports fab_rst_n]
