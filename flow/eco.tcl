# Timing ECO on the routed tumbes_txs: repair on extracted parasitics, then an incremental route

if {![info exists eco_round]} {
    set eco_round eco
    set eco_start route
}
set ::clock_tree_built 1
set from_stage $eco_start
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/slvt_cap.tcl
source $flow_dir/modes.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Routed parasitics, and the port budgets again from the routed trees
read_spef $layout_dir/$eco_start.spef
source $flow_dir/modes.tcl
report_stage_timing ${eco_round}_start

# Clock nets that the router took the long way round
# In the crowded credit corner the router sent some clock-gate nets hundreds of microns round, for
# sinks 80 um apart, and their slew went past the library's limit. Routed again alone on the
# finished layout, they take the short way (578 to 96 um and 427 to 41 ps on the worst one).
# Leaf nets of the credit balance rows under the north pins still took three to four times their
# span (80 to 100 um for 25 um), which a leaf driver of x4 cannot drive within the clock audit's
# 60 ps, so every clock net over 50 ps is routed again and its buffer driver is made two sizes larger.
set clock_slew_reroute 50
set detoured_clock_nets {}
set weak_clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin slew_max] > $clock_slew_reroute} {
                lappend detoured_clock_nets [$net getName]
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tech_cts_buffers} {
                    lappend weak_clock_drivers [$driver getInst]
                }
                break
            }
        }
    }
}
puts "$eco_round: [llength $detoured_clock_nets] clock nets over $clock_slew_reroute ps of slew to route again"

# Each cell's master, place and nets before the repair
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] [$inst getLocation] $nets
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Stronger drivers for those clock nets, from the clock-tree buffers
set resized 0
foreach inst $weak_clock_drivers {
    set index [lsearch -exact $tech_cts_buffers [[$inst getMaster] getName]]
    set stronger [lindex $tech_cts_buffers [expr {min($index + 2, [llength $tech_cts_buffers] - 1)}]]
    if {$stronger ne [[$inst getMaster] getName]} {
        replace_cell [get_cells [$inst getName]] [get_lib_cells */$stronger]
        incr resized
    }
}
puts "$eco_round: $resized clock net drivers made stronger"

# Far sinks of slow leaf nets get a buffer of their own
# Some leaf nets of gated staging registers span up to 90 um, and a stronger driver cannot make up for
# that wire (77.5 ps at the far pins of one 13-sink leaf in the flow of bcb7a79). In the third round,
# once the first two have routed the detours again, the registers more than one cluster span from the
# driver of a net with a register clock pin still over 58 ps are grouped by distance, and each group
# gets a new buffer at its centre. In the first round, before the detours are gone, 55 ps picked 106
# nets and 50 ps 176, and the 176 new buffers left the round 13.8 ps short of setup.
proc register_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}
set clock_split_slew 58
set clock_split_span 30
set clock_split_buffer BUFx6f_ASAP7_75t_L
set split_buffers 0
foreach net_name [expr {$eco_round eq "eco3" ? $detoured_clock_nets : {}}] {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [register_sink $iterm]} {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    if {$worst <= $clock_split_slew} {
        continue
    }
    set origin [[$driver getInst] getLocation]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![register_sink $iterm]} {
            continue
        }
        set place [[$iterm getInst] getLocation]
        set distance [expr {double(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / $dbu}]
        if {$distance > $clock_split_span} {
            lappend far [list $distance $iterm $place]
        }
    }
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far]} {
        set seed [lindex $far 0 2]
        set group {}
        set rest {}
        foreach sink $far {
            set place [lindex $sink 2]
            set gap [expr {double(abs([lindex $place 0] - [lindex $seed 0]) + abs([lindex $place 1] - [lindex $seed 1])) / $dbu}]
            if {$gap <= $clock_split_span} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set far $rest
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $group {
            set iterm [lindex $sink 1]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set sum_x [expr {$sum_x + [lindex $sink 2 0]}]
            set sum_y [expr {$sum_y + [lindex $sink 2 1]}]
        }
        set count [llength $group]
        set buffer [insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins \
            -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
            -buffer_name clock_split -net_name clock_split_net]
        if {[catch {set buffer_name [$buffer getName]}]} {
            set buffer_name [get_full_name $buffer]
        }
        [[[$block findInst $buffer_name] findITerm Y] getNet] setSigType CLOCK
        incr split_buffers
    }
}
puts "$eco_round: $split_buffers buffers for far sinks of slow clock nets"

# Repair on extracted parasitics
# Small margins, because sign-off extracts these wires again. Its hold at the fast corner read up to
# 4.6 ps less than the router's on the pass-through input paths of the layout of 4c0d24d (+1.8 ps
# against +6.4 ps), so hold keeps 6 ps.
set setup_margin 5
set hold_margin 6
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_slvt_cap
repair_timing -hold -hold_margin $hold_margin
hold_slvt_cap
source $flow_dir/port_buffers.tcl
buffer_bare_inputs

# Cells that the repair left alone stay where they are while the new and resized ones are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
    dict unset before $name
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every net at a new, resized, moved, rewired or removed cell loses its wires and is routed again.
# What is left in before are the removed cells, whose nets are found by name.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name state} $before {
    foreach net_name [lindex $state 2] {
        if {$net_name ne ""} {
            dict set touched $net_name 1
        }
    }
}
foreach net_name $detoured_clock_nets {
    dict set touched $net_name 1
}
set rewired 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "$eco_round: [llength $changed] cells new or changed, [dict size $before] removed, $rewired nets to route again"
global_route -end_incremental

# Incremental detailed route and antennas
detailed_route -output_drc $layout_dir/${eco_round}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $layout_dir/${eco_round}_antenna.rpt]

write_db $layout_dir/$eco_round.odb
write_def $layout_dir/$eco_round.def

# Timing after the ECO
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef $layout_dir/$eco_round.spef
read_spef $layout_dir/$eco_round.spef
source $flow_dir/modes.tcl
report_stage_timing $eco_round
puts "$eco_round: $violations router violations, $antennas antenna violations"
