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
