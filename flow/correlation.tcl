# Endpoint slacks, routed net lengths and global-route parasitics of the final tumbes_txs layout

set ::clock_tree_built 1
set from_stage final
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/modes.tcl

foreach name {FINAL_SPEF CORRELATION_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "correlation: $name is not set"
    }
}
set out_dir $::env(CORRELATION_DIR)
file mkdir $out_dir

# Endpoint slacks on the final parasitics, as the final stage times them
read_spef $::env(FINAL_SPEF)
source $flow_dir/modes.tcl
foreach scene [sta::scenes] {
    foreach side {max min} {
        report_checks -scenes [$scene name] -path_delay $side -group_path_count 100000000 -format end \
            > $out_dir/endpoints_[$scene name]_$side.rpt
    }
}

# Routed length of every signal net
set lengths [open $out_dir/net_lengths.txt w]
puts $lengths "# net routed_length_um"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        puts $lengths [format "%s %.3f" [$net getName] [expr {[$wire getLength] / double($dbu)}]]
    }
}
close $lengths

# Global routes with the routing stage's layers and adjustments, and their parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
