# Clock trees of tumbes_txs, then setup and hold repair on the built trees

set from_stage place
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/slvt_cap.tcl
source $flow_dir/modes.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Clock trees
# The SRAMs are sinks of the register tree, so their clock pins see the same latency as the flops
# that drive their inputs. The check below the tree reports both.
set clock_skew_max 30
set clock_slew_aim 50
clock_tree_synthesis -buf_list $tech_cts_buffers -root_buf $tech_cts_root_buffer \
    -max_skew $clock_skew_max -max_slew $clock_slew_aim
report_cts -out_file $layout_dir/cts_tree.rpt

# Constraints again, with the port budgets counted from the built trees
estimate_parasitics -placement
set ::clock_tree_built 1
source $flow_dir/modes.tcl
estimate_parasitics -placement

# SRAM clock pins against the registers, each at its mean of early and late arrival
set report [open $layout_dir/cts_latency.rpt w]
foreach scene {slow fast} {
    set registers [mean_clock_arrival sched_clk $scene]
    set offsets {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
        with_output_to_variable text {report_arrival -scene $scene $pin}
        if {![regexp {\(sched_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            error "cts: [get_full_name $pin] has no rising arrival of sched_clk"
        }
        lappend offsets [expr {($early + $late) / 2 - $registers}]
    }
    puts $report [format "%s: registers' mean %.1f ps, %d SRAM clock pins from %+.1f to %+.1f ps of it" $scene $registers \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
close $report
puts [exec cat $layout_dir/cts_latency.rpt]
report_clock_skew
report_stage_timing cts_tree

# Setup repair
# The margin is what the worst paths lost between this stage and the global routes.
set setup_margin 30
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_slvt_cap

# Hold repair in both modes and at both corners
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
hold_slvt_cap
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing cts
report_design_area

write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
