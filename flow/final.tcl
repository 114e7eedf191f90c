# Fill, supply connections and the final database, netlist and parasitics of tumbes_txs

set ::clock_tree_built 1
set from_stage eco3
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/modes.tcl

if {![info exists ::env(FINAL_DIR)] || $::env(FINAL_DIR) eq ""} {
    error "final: FINAL_DIR is not set"
}
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Fill every gap in the rows, then join the new cells to the supplies. A gap between SLVT cells
# takes SLVT fill, so that their implant stays whole.
set fill_cells [concat $tech_fill_cells [lmap cell $tech_fill_cells {regsub {_L$} $cell _SL}]]
filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Final database, and the hand-off copies that sign-off reads
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
file copy -force $layout_dir/final.def $final_dir/$design.def
set physical_cells [concat $fill_cells $tech_tap_cell]
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# Parasitics and timing of the final layout. The kit has one set of extraction rules, so both
# corners read the same SPEF.
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
source $flow_dir/modes.tcl
report_stage_timing final
report_clock_skew
report_design_area
