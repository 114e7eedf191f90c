# Static IR drop of the final tumbes_txs at the typical corner, fed from the bump pattern on M9

foreach name {TECH_DIR LAYOUT_DIR FINAL_DIR IR_DIR SDC_FILE THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ir: $name is not set"
    }
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)
set ir_dir $::env(IR_DIR)
file mkdir $ir_dir

# Typical corner, as sign-off judges the drop
foreach library [concat $tech_lib_tt $tech_lib_macros] {
    read_liberty $library
}
read_db $::env(LAYOUT_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_spef $::env(FINAL_DIR)/$design.spef
read_sdc $::env(SDC_FILE)

# The kit gives M8 and M9 no resistance, and the solver stops on them (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The memories' Liberty has no power, so each takes the specification's figure
set macro_watts {fakeram_256x128 5e-3 fakeram_256x64 3e-3 fakeram7_256x32 3e-3}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    }
}

# Bumps: each net on a 40 um square pattern, VSS offset from VDD by 20 um in x and y, and the whole
# array centred on the die with every pad on it. VDD takes the columns nearest the west and east
# edges and VSS the rows nearest the south and north edges, so each net has bumps along two
# opposite edges. A bump's pad is 16 um square, and it feeds every M9 strap of its net that lies
# wholly under the pad, over the strap's length under the pad. That length is given as a column
# of square feed points one strap width apart, because a single point at the bump's centre leaves
# the strap under the rest of the pad to carry the current on the thin M9.
set bump_pitch 40.0
set bump_pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set half_pitch [expr {$bump_pitch / 2}]
set bump_columns [expr {floor(($die_width - $bump_pad) / $half_pitch)}]
set bump_rows [expr {floor(($die_height - $bump_pad) / $half_pitch)}]
set margin_x [expr {double([$die xMin]) / $dbu + ($die_width - $half_pitch * $bump_columns) / 2}]
set margin_y [expr {double([$die yMin]) / $dbu + ($die_height - $half_pitch * $bump_rows) / 2}]
set last_x [expr {$margin_x + $half_pitch * $bump_columns + 0.001}]
set last_y [expr {$margin_y + $half_pitch * $bump_rows + 0.001}]
set bump_first [dict create VDD [list $margin_x [expr {$margin_y + $half_pitch}]] \
    VSS [list [expr {$margin_x + $half_pitch}] $margin_y]]
set supply_volts [exec sh -c "zcat -f [lindex $tech_lib_tt 0] | sed -n 's/.*voltage_map *( *VDD *, *\\(\[0-9.\]*\\)).*/\\1/p' | head -1"]
if {![string is double -strict $supply_volts]} {
    error "ir: no VDD voltage in [lindex $tech_lib_tt 0]"
}
set sources_toml [open $ir_dir/power_sources.toml w]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            if {[$box getDY] > [$box getDX]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
                    [expr {double([$box getDX]) / $dbu}]]
            }
        }
    }
    if {![llength $straps]} {
        error "ir: $net has no M9 straps"
    }
    set straps [lsort -real -index 0 [lsort -unique $straps]]
    set points {}
    set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set vsrc [open $ir_dir/$net.vsrc w]
    lassign [dict get $bump_first $net] first_x first_y
    for {set y $first_y} {$y < $last_y} {set y [expr {$y + $bump_pitch}]} {
        for {set x $first_x} {$x < $last_x} {set x [expr {$x + $bump_pitch}]} {
            set under {}
            foreach strap $straps {
                lassign $strap strap_x low high width
                if {$y < $low || $y > $high || abs($strap_x - $x) > ($bump_pad - $width) / 2} {
                    continue
                }
                if {[lsearch -exact $under $strap_x] >= 0} {
                    continue
                }
                lappend under $strap_x
                set reach [expr {floor(($bump_pad / $width - 1) / 2)}]
                for {set step [expr {-$reach}]} {$step <= $reach} {set step [expr {$step + 1}]} {
                    set point_y [expr {$y + $step * $width}]
                    if {$point_y - $width / 2 < $low || $point_y + $width / 2 > $high} {
                        continue
                    }
                    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $strap_x $point_y $width $volts]
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
            if {![llength $under]} {
                error "ir: no $net strap under the bump at ($x, $y)"
            }
        }
    }
    close $vsrc
    set lines {}
    for {set first 0} {$first < [llength $points]} {incr first 5} {
        lappend lines "    [join [lrange $points $first [expr {$first + 4}]] {, }]"
    }
    puts $sources_toml "sources.$net = \[\n[join $lines ,\n],\n\]"
    puts "ir: $net fed at [llength $points] points"
}
close $sources_toml

# Drop on each rail, and the power behind it
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv \
        -error_file $ir_dir/$net.errors.txt
}
report_power
