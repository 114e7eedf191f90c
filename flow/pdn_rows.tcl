# M8 straps over the cell rows. The generator keeps its M8 straps only over the macro arrays, because
# over the rows each M8-M9 cut would lie next to a rail stack. The rows' straps are drawn here instead,
# over the middle of each row on the net that the generator's pattern gives it, clear of every M8
# shape already in place, and joined to each M9 strap of their net that they cross.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set core [$block getCoreArea]
set row_pitch [expr {round($row_height * $dbu)}]
set strap_half [expr {round($row_strap_width * $dbu / 2)}]

# Clearances: 50 nm from a strap's side and 200 nm from its end, above the kit's 40 nm and 80 nm
set side_clear [expr {$strap_half + round(0.05 * $dbu)}]
set end_clear [expr {round(0.20 * $dbu)}]

# A strap may pass a rail stack's pad 65 nm to its side, but may not end beside one, or the gap would
# meet the strap's 100 nm end edge (M8.S.5). Shapes this near are filed so that the ends avoid them.
set near_side [expr {$strap_half + round(0.12 * $dbu)}]
set line_count [expr {([$core yMax] - [$core yMin]) / $row_pitch}]

proc row_line_middle {line} {
    global core row_pitch
    return [expr {[$core yMin] + $line * $row_pitch + $row_pitch / 2}]
}

# Every M8 shape in place, cuts with an M8 layer included, filed by the row lines whose band it meets
array unset blocked
array unset beside
set m9_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    if {[[$shape getTechLayer] getName] eq "M8"} {
                        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
                dict lappend m9_straps $net_name [list [$box xMin] [$box xMax]]
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $shapes {
                lassign $shape x_min y_min x_max y_max
                set first [expr {max(0, ($y_min - $near_side - [$core yMin] - $row_pitch / 2) / $row_pitch)}]
                set last [expr {min($line_count - 1, ($y_max + $near_side - [$core yMin]) / $row_pitch)}]
                for {set line $first} {$line <= $last} {incr line} {
                    set middle [row_line_middle $line]
                    if {$y_max > $middle - $side_clear && $y_min < $middle + $side_clear} {
                        lappend blocked($line) [list [expr {$x_min - $end_clear}] [expr {$x_max + $end_clear}]]
                    } elseif {$y_max > $middle - $near_side && $y_min < $middle + $near_side} {
                        lappend beside($line) [list [expr {$x_min - $end_clear}] [expr {$x_max + $end_clear}]]
                    }
                }
            }
        }
    }
}

# A via of one row of cuts across a full M9 strap, as the generator made for the mesh over the macros
set cut_via ""
foreach via [$block getVias] {
    if {[string match "via8_9_*_100_1_*" [$via getName]]} {
        set bounds [$via getBBox]
        if {[$bounds getDX] == round($strap_width * $dbu) && [$bounds getDY] == 2 * $strap_half} {
            set cut_via $via
            break
        }
    }
}
if {$cut_via eq ""} {
    error "pdn_rows: no M8-M9 via across a whole M9 strap in the block"
}

# Straps, and a via at each M9 strap of the same net that a strap spans
set new_straps 0
set new_vias 0
set wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
    VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
for {set line 0} {$line < $line_count} {incr line} {
    set net_name [expr {$line % 2 == 0 ? "VDD" : "VSS"}]
    set middle [row_line_middle $line]
    set free [list [list [$core xMin] [$core xMax]]]
    if {[info exists blocked($line)]} {
        foreach span [lsort -integer -index 0 $blocked($line)] {
            lassign $span cut_low cut_high
            set kept {}
            foreach piece $free {
                lassign $piece low high
                if {$cut_high <= $low || $cut_low >= $high} {
                    lappend kept $piece
                    continue
                }
                if {$cut_low > $low} {
                    lappend kept [list $low $cut_low]
                }
                if {$cut_high < $high} {
                    lappend kept [list $cut_high $high]
                }
            }
            set free $kept
        }
    }
    if {[info exists beside($line)]} {
        set spans [lsort -integer -index 0 $beside($line)]
        set moved {}
        foreach piece $free {
            lassign $piece low high
            foreach span $spans {
                lassign $span span_low span_high
                if {$low > $span_low && $low < $span_high} {
                    set low $span_high
                }
            }
            foreach span [lreverse $spans] {
                lassign $span span_low span_high
                if {$high > $span_low && $high < $span_high} {
                    set high $span_low
                }
            }
            if {$high > $low} {
                lappend moved [list $low $high]
            }
        }
        set free $moved
    }
    foreach piece $free {
        lassign $piece low high
        set crossings {}
        foreach strap [dict get $m9_straps $net_name] {
            lassign $strap strap_low strap_high
            if {$strap_low >= $low && $strap_high <= $high} {
                lappend crossings [expr {($strap_low + $strap_high) / 2}]
            }
        }
        if {![llength $crossings]} {
            continue
        }
        set swire [dict get $wires $net_name]
        odb::dbSBox_create $swire $m8 $low [expr {$middle - $strap_half}] $high [expr {$middle + $strap_half}] STRIPE
        incr new_straps
        foreach x [lsort -unique -integer $crossings] {
            odb::dbSBox_create $swire $cut_via $x $middle STRIPE
            incr new_vias
        }
    }
}
puts "pdn_rows: $new_straps M8 straps over the rows, $new_vias M8-M9 vias"
