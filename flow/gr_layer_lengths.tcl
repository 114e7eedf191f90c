# Global-route length of every net on each layer, as unit-capacitance estimates, for the layer RC fit

# Propagated clocks, or the clock nets get no estimate and stay out of the fit
set ::clock_tree_built 1
set from_stage final
source [file join [file dirname [info script]] setup.tcl]

if {![info exists ::env(FIT_DIR)] || $::env(FIT_DIR) eq ""} {
    error "gr_layer_lengths: FIT_DIR is not set"
}
set out_dir $::env(FIT_DIR)
file mkdir $out_dir

# The same global-route settings as the correlation check. Every net of the final layout has its
# wires, so global_route routes none of them, and the estimates read the guides that the routing
# stage and the ECO rounds stored, as the check does.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -allow_congestion

# One layer at 1 fF/um and every other at nothing gives that layer's length in each net's total
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $layers {
    foreach other $layers {
        set_layer_rc -layer $other -resistance 1e-6 -capacitance [expr {$other eq $layer ? 1.0 : 1e-12}]
    }
    estimate_parasitics -global_routing -spef_file $out_dir/length_$layer.spef
}
