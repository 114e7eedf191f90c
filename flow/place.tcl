# Placement of tumbes_txs: global placement, pins, scan chains, timing-driven placement, legalization

set from_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# First placement, for pin order and scan order
global_placement -skip_io -density $place_density
source $flow_dir/pins.tcl
set scan_order location
source $flow_dir/scan_stitch.tcl
global_connect

# Timing-driven placement with the chains in
global_placement -timing_driven -density $place_density

# A buffer on every data port, so that no port drives logic directly
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Every cell on the grid, repair buffers too
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Placed timing before any timing repair: worst of both corners, then the slow corner's paths
proc report_placed_timing {path} {
    estimate_parasitics -placement
    set report [open $path w]
    puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    puts $report "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    puts $report "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
    close $report
    report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $path
    report_checks -path_delay max -corner slow >> $path
}
report_placed_timing $layout_dir/place_unrepaired_timing.rpt
puts [exec cat $layout_dir/place_unrepaired_timing.rpt]

# Setup repair with ideal clocks, as a placement optimization does. What is left for the tree stage
# is then the clock's own skew and latency, not the drive strengths that synthesis chose on its estimates.
source $flow_dir/slvt_cap.tcl
source $flow_dir/port_buffers.tcl
repair_timing -setup -setup_margin 0
hold_slvt_cap
buffer_bare_inputs
detailed_placement
check_placement
report_placed_timing $layout_dir/place_timing.rpt
report_design_area
puts [exec cat $layout_dir/place_timing.rpt]

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
