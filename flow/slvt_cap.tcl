# SLVT cap of the technology setup, held by the layout stages around each timing repair

# Cells over the cap go back to LVT, those with the most setup slack first. While the share is at
# the cap, repairs keep each cell's threshold voltage.
proc hold_slvt_cap {} {
    set cells 0
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr cells
        if {[string match *_SL $master]} {
            lappend slvt $inst
        }
    }
    set allowed [expr {int($::tech_slvt_max_pct * $cells / 100.0)}]
    set excess [expr {[llength $slvt] - $allowed}]

    if {$excess > 0} {
        set ranked {}
        foreach inst $slvt {
            set slack 1e30
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            lappend ranked [list $slack $inst]
        }
        foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
            set inst [lindex $entry 1]
            replace_cell [$inst getName] [regsub {_SL$} [[$inst getMaster] getName] _L]
        }
    }

    set_opt_config -keep_sizing_vt [expr {$excess >= 0}]
    puts [format "slvt_cap: %d of %d cells were SLVT (%.1f%%, cap %s%%), %d went back to LVT" \
        [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}] $::tech_slvt_max_pct [expr {max($excess, 0)}]]
}
