# gatesyn script: gatesyn tools/synth.tcl TECH_TCL OUT_DIR THREADS EFFORT SDC RTL_FILES..
lassign $argv tech_setup out_dir threads effort sdc
set sources [lrange $argv 5 end]
source $tech_setup

set_thread_count $threads

# libraries, the macros last because the first file sets the units
foreach library [concat $tech_lib_ss $tech_lib_macros] {
    read_liberty $library
}
read_lef [concat $tech_lef_tech $tech_lef_cells $tech_lef_macros]
source $tech_layer_rc

set_dont_use $tech_synth_dont_use
set_tie_cells -high $tech_tie_high -low $tech_tie_low

# Registers keep their RTL names and polarity, even where constant or equal, so that the
# sign-off RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay whole, so that every cell is named after its unit and the floorplan can place it in
# the unit's region.
set_keep_hierarchy {txs_intake txs_config txs_context_store txs_staging txs_queue_state txs_calendar
    txs_active_flow_table txs_credit txs_transmit txs_passthrough}
set_reset_inputs {sched_rst_n fab_rst_n}

read_rtl -top tumbes_txs $sources
read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated through txs_clock_gate and barred from inference, so keep
# every one of them, also one whose enable synthesis finds constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort $effort

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist -flat -paths $out_dir/tumbes_txs.v
