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

# On a placed design buffer_ports now and then leaves out an input (pt_in[194] in the CI flow of
# f3d1aa2, which sign-off's port check then failed), so each input that still meets logic gets one
# here. Inputs held constant, such as the scan enable in this mode, stay as buffer_ports left them.
set block [ord::get_db_block]
set unbuffered {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend unbuffered [$net getName]
            break
        }
    }
}
foreach name $unbuffered {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets $name] -buffer_name port_buffer
}
puts "inputs buffered after buffer_ports: [llength $unbuffered] $unbuffered"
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
repair_timing -setup -setup_margin 0
hold_slvt_cap
detailed_placement
check_placement
report_placed_timing $layout_dir/place_timing.rpt
report_design_area
puts [exec cat $layout_dir/place_timing.rpt]

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
