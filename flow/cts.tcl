# Clock trees of tumbes_txs, then setup and hold repair on the built trees

set from_stage place
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/slvt_cap.tcl
source $flow_dir/modes.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Clock trees
# The SRAMs are sinks of the register tree, so their clock pins see the same latency as the flops
# that drive their inputs, until the staging macros are moved ahead below. The check after the
# tree reports where each macro stands against the registers.
# A leaf cluster spans at most 30 um. Each credit balance row has its 16 flops spread over 90 to
# 120 um behind one clock gate, and a single buffer there reached 110 ps of slew once routed.
set clock_skew_max 30
set clock_slew_aim 50
set clock_cluster_span 30
clock_tree_synthesis -buf_list $tech_cts_buffers -root_buf $tech_cts_root_buffer \
    -max_skew $clock_skew_max -max_slew $clock_slew_aim -sink_clustering_max_diameter $clock_cluster_span
report_cts -out_file $layout_dir/cts_tree.rpt

# Scan chains again, along the trees
set scan_order clock_tree
source $flow_dir/scan_stitch.tcl

# Staging SRAM clocks
# Each staging macro gets a clock buffer of its own at its leaf's place, fed from two levels
# higher up, so the macro is clocked up to about 50 ps (slow corner) ahead of the registers that
# write it. The macros want 50 ps of hold on every input, and their write-data pins were half of
# the hold endpoints after the tree. The other macros stay on their leaves, because the context
# store's refill chain ends on its address pins and has no setup slack to give.
# The buffer drives one clock pin, so it is a small one. A copy of the leaf's buffer (x24) beside
# that leaf and the next macro's made the worst static drop of the layout of 4c0d24d (23 mV on VDD
# at a leaf buffer between two of them, in the channel between staging macros).
set sram_clock_lift 2
set sram_clock_master BUFx6f_ASAP7_75t_L
set early_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters && [string match u_staging.* [$inst getName]]} {
        lappend early_srams $inst
    }
}
set index 0
foreach sram $early_srams {
    set clock_pin [$sram findITerm clk]
    set leaf_net [$clock_pin getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set source [[$leaf findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_lift} {incr level} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set source [[[$driver getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_master] "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    incr index
}
detailed_placement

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
# Global routing took 13 to 20 ps of fast-corner hold from the worst ends in the runs so far, more
# than this margin. The route stage repairs the rest on the global routes.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
hold_slvt_cap
source $flow_dir/port_buffers.tcl
buffer_bare_inputs
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing cts
report_design_area

write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
