# Replace every flop with its scan twin

# The kit's flops and their scan twins. Both have only QN, so logic is unchanged.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

set db [ord::get_db]
set swapped 0
set already_scan 0
set no_twin {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
        continue
    }
    if {[string match SDF* $base]} {
        incr already_scan
        continue
    }
    if {![string match DFF* $base]} {
        continue
    }
    if {![dict exists $scan_twins $base]} {
        lappend no_twin "[$inst getName] ($master_name)"
        continue
    }

    # swapMaster refuses masters with other pins, so the flop is rebuilt
    set twin [$db findMaster "[dict get $scan_twins $base]_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
        error "scan_swap: no master [dict get $scan_twins $base]_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}

if {[llength $no_twin] > 0} {
    puts "scan_swap: [llength $no_twin] flops have no scan twin, first ones:"
    foreach entry [lrange $no_twin 0 19] {
        puts "  $entry"
    }
    error "scan_swap: flops without a scan twin"
}
puts "scan_swap: $swapped flops replaced, $already_scan already scan flops"
