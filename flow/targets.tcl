# Cell areas, clock trees and clock arrival of the final tumbes_txs layout at both corners

set ::clock_tree_built 1
set from_stage final
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/modes.tcl

foreach name {FINAL_SPEF TARGETS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "targets: $name is not set"
    }
}
set out_dir $::env(TARGETS_DIR)
file mkdir $out_dir

# Final parasitics, and the port budgets again from the final trees
read_spef $::env(FINAL_SPEF)
source $flow_dir/modes.tcl

# Core area and the count and area of every master
set core [$block getCoreArea]
set cells [open $out_dir/cells.txt w]
puts $cells [format "core %.4f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    puts $cells [format "cell %s %d %.6f %s" $name $count \
        [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] [$master getType]]
}
close $cells

# Cells of the clock trees, traced from each clock port through buffers, inverters and clock gates
set trees [open $out_dir/clock_cells.txt w]
foreach port {sched_clk fab_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                    puts $trees "$port [$inst getName] $master"
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
}
close $trees

# Skew and insertion delay of each clock at each corner
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 > $out_dir/skew_$scene.rpt
    report_clock_latency -scenes $scene -digits 1 > $out_dir/latency_$scene.rpt
}

# Clock-pin slew and port registers, the bars of the whole sign-off run's clock audit, measured in minutes
# The typical corner is not loaded, so the largest slew over the loaded corners stands in for it.
set slews [open $out_dir/clock_slews.txt w]
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
    puts $slews [format "%s %.2f" [get_full_name $pin] [get_property $pin slew_max]]
}
close $slews

set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {sched_clk fab_clk sched_rst_n fab_rst_n}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}

# The reset inputs are bounded by set_max_delay alone, so their synchronizers are not port registers here.
set port_registers [dict create]
foreach path [find_timing_paths -scenes {slow fast} -from $inputs -path_delay max -group_path_count 10000000 \
        -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] input
}
set registers [dict create]
foreach pin $clock_pins {
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $registers [get_full_name $cell]]} {
        dict set port_registers [get_full_name $cell] output
    }
}
if {![dict size $port_registers]} {
    error "targets: no register found at a port"
}

set report [open $out_dir/port_registers.txt w]
foreach clock {sched_clk fab_clk} {
    puts $report [format "period %s %.1f" $clock [get_property [get_clocks $clock] period]]
}
foreach scene {slow fast} {
    foreach clock {sched_clk fab_clk} {
        puts $report [format "mean %s %s %.2f" $scene $clock [mean_clock_arrival $clock $scene]]
    }
    dict for {cell side} $port_registers {
        if {![dict exists $registers $cell]} {
            # A clock gate's enable is timed from some inputs, but the gate is no sink of the tree.
            if {[string match ICG* [get_property [get_cells $cell] ref_name]]} {
                continue
            }
            error "targets: $cell at a port has no clock pin"
        }
        set pin [dict get $registers $cell]
        with_output_to_variable text {report_arrival -scene $scene $pin}
        if {![regexp {\((sched_clk|fab_clk) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
            error "targets: $pin has no rising arrival of a clock at the $scene corner"
        }
        puts $report [format "register %s %s %s %s %.2f" $scene $clock $side $pin [expr {($early + $late) / 2}]]
    }
}
close $report
