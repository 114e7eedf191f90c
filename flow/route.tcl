# Global route, repair on the global routes, antenna repair and detailed route of tumbes_txs

set ::clock_tree_built 1
set from_stage cts
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/slvt_cap.tcl
source $flow_dir/modes.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Layer adjustments
# The staging and context channels fill M3 and M5 from end to end. Holding back more of M2 and M3
# moves wires up and out of the channels' pin rows, and left the fewest crowded places of the
# settings tried at global route.
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Global route. Without -allow_congestion an overflow stops the stage here, before detailed routing,
# with the crowded places in route_congestion.rpt.
global_route -congestion_report_file $layout_dir/route_congestion.rpt
write_guides $layout_dir/route.guide
estimate_parasitics -global_routing
report_stage_timing route_global

# Repair on the global routes
# The margins cover what detailed routing and extraction take from the worst paths. That was up
# to 11 ps of hold at the fast corner in the runs so far, and the ECO stage repairs the rest.
set setup_margin 15
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_slvt_cap
repair_timing -hold -hold_margin $hold_margin
hold_slvt_cap
source $flow_dir/port_buffers.tcl
buffer_bare_inputs
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing route_repaired

# Antennas. The kit's technology LEF states no antenna rules, so both calls find nothing today.
repair_antennas -ratio_margin 10
check_antennas -report_file $layout_dir/route_antenna_global.rpt

# Detailed route
detailed_route -output_drc $layout_dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $layout_dir/route_antenna.rpt]

# The database is written before extraction, which drops the router's patches.
write_db $layout_dir/route.odb
write_def $layout_dir/route.def

# Routed timing on extracted parasitics, with the port budgets taken again from the routed trees
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
source $flow_dir/modes.tcl
report_stage_timing route
report_clock_skew
puts "route: $violations router violations, $antennas antenna violations"
