# Pins by interface, on the edges that face their logic

# Region edges from the floorplan, in die coordinates
proc region_span {name} {
    set region [$::block findRegion $name]
    if {$region eq "NULL"} {
        error "pins: no region $name"
    }
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach box [$region getBoundaries] {
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    list [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}] [expr {double($x2) / $::dbu}] [expr {double($y2) / $::dbu}]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    if {[llength $names] == 0} {
        error "pins: no port matches $patterns"
    }
    return $names
}

lassign [region_span west_strip] west_x1 west_y1 west_x2 west_y2
lassign [region_span staging_array] staging_x1
lassign [region_span east_strip] east_x1
lassign [region_span credit_corner] credit_x1 - credit_x2

clear_io_pin_constraints

# South: command, status and scan in the west half, payload under the staging array
set south_west [format "bottom:%.2f-%.2f" $west_x2 [expr {$staging_x1 - 4}]]
set_io_pin_constraint -region $south_west -pin_names [port_names {cmd_* sts_* scan_* sched_rst_n}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $staging_x1 $east_x1] -pin_names [port_names pay_*]

# sched_clk between the west logic and the staging array
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$staging_x1 - 3}] [expr {$staging_x1 - 1}]] \
    -pin_names [port_names sched_clk]

# North: transmit over the staging array, credit over the credit corner
set_io_pin_constraint -region [format "top:%.2f-%.2f" $staging_x1 $east_x1] -pin_names [port_names tx_*]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $credit_x1 $credit_x2] -pin_names [port_names crd_*]

# Pass-through west in and east out, fab_clk in the middle of the west edge
set middle [expr {($west_y1 + $west_y2) / 2}]
set_io_pin_constraint -region left:* -pin_names [port_names {pt_in* fab_rst_n}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle - 1}] [expr {$middle + 1}]] \
    -pin_names [port_names fab_clk]
set_io_pin_constraint -region right:* -pin_names [port_names pt_out*]

place_pins -hor_layers $pin_layers_vertical_edges -ver_layers $pin_layers_horizontal_edges
