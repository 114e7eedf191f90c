# Hand-off views of the final tumbes_txs: one corner's Liberty, or the abstract, netlist and constraints

foreach name {TECH_DIR LAYOUT_DIR FINAL_DIR HANDOFF_DIR HANDOFF_VIEW HANDOFF_SDC_DIR SDC_FILE SHIFT_SDC_FILE THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff: $name is not set"
    }
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)
set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# One corner a session. With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold at the parent.
set corner_libraries [dict create slow $tech_lib_ss typical $tech_lib_tt fast $tech_lib_ff lef $tech_lib_tt]
if {![dict exists $corner_libraries $view]} {
    error "handoff: HANDOFF_VIEW is $view, expected slow, typical, fast or lef"
}
foreach library [concat [dict get $corner_libraries $view] $tech_lib_macros] {
    read_liberty $library
}
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(FINAL_DIR)/$design.spef
set ::clock_tree_built 1

# Liberty of one corner, timed on the final parasitics. The constraints are the functional mode's
# without set_driving_cell, because the model would count the port driver into every arc.
if {$view ne "lef"} {
    read_sdc $::env(HANDOFF_SDC_DIR)/tumbes_txs_func.sdc
    write_timing_model -library_name ${design}_$view -cell_name $design $handoff_dir/${design}_$view.lib
    exit
}

# Abstract, netlist and both modes' constraints as the layout was timed
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
set physical_cells [concat $tech_fill_cells [lmap cell $tech_fill_cells {regsub {_L$} $cell _SL}] $tech_tap_cell]
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
foreach mode {func shift} sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    read_sdc -mode $mode $sdc
    write_sdc -mode $mode $handoff_dir/${design}_$mode.sdc
}
