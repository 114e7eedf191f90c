# Scan chains by location, from a first global placement

# Clock port of a register, traced back through buffers, inverters and clock gates
proc clock_port {net} {
    set seen 0
    set start [expr {$net eq "NULL" ? "" : [$net getName]}]
    while {$net ne "NULL" && $seen < 64} {
        set name [$net getName]
        if {[dict exists $::clock_of_net $name]} {
            dict set ::clock_of_net $start [dict get $::clock_of_net $name]
            return [dict get $::clock_of_net $name]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set ::clock_of_net $start [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver_inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver_inst findITerm A] getNet]
        } else {
            return ""
        }
        incr seen
    }
    return ""
}

proc bare {name} {
    string map {\\ {}} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through a vertical strip: up its west half and down its east half, so that the chain
# starts and ends at the south edge, where its scan pins are. Bins of 2 um keep each step short.
proc serpentine {flops} {
    set count [llength $flops]
    if {$count == 0} {
        return {}
    }
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {($count + 1) / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set bins [dict create]
        foreach flop $part {
            dict lappend bins [expr {[lindex $flop 2] / (2 * $::dbu)}] $flop
        }
        set keys [lsort -integer [dict keys $bins]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set step 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bins $key]]
            if {$step % 2} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            incr step
        }
    }
    return $order
}

# Equal strips by x, then a serpentine in each
proc partition {flops chains} {
    set by_x [lsort -integer -index 1 $flops]
    set count [llength $by_x]
    set result {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
        lappend result [serpentine [lrange $by_x $start [expr {$start + $size - 1}]]]
        incr start $size
    }
    return $result
}

# Synchronizer stages stay together in stage order, and never last in a chain
proc order_synchronizers {chain} {
    set groups [dict create]
    set plain {}
    set first_position [dict create]
    foreach flop $chain {
        set name [lindex $flop 3]
        if {[string match $::sync_instance_pattern $name]} {
            set group [string range $name 0 [expr {[string last . $name] - 1}]]
            if {![dict exists $groups $group]} {
                dict set first_position $group [llength $plain]
                lappend plain [list group $group]
            }
            dict lappend groups $group $flop
        } else {
            lappend plain $flop
        }
    }
    set ordered {}
    foreach item $plain {
        if {[lindex $item 0] eq "group"} {
            set members [lsort -dictionary -index 3 [dict get $groups [lindex $item 1]]]
            lappend ordered {*}$members
        } else {
            lappend ordered $item
        }
    }
    set last [lindex $ordered end 3]
    if {[string match $::sync_instance_pattern $last]} {
        set group [string range $last 0 [expr {[string last . $last] - 1}]]
        set block_members {}
        set others {}
        foreach flop $ordered {
            if {[string match "$group.*" [lindex $flop 3]]} {
                lappend block_members $flop
            } else {
                lappend others $flop
            }
        }
        if {[llength $others] == 0} {
            error "scan_stitch: chain holds only synchronizer flops"
        }
        set ordered [concat $block_members $others]
    }
    return $ordered
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "scan_stitch: cannot create net $name"
    }
    return $net
}

proc new_buffer {name master input output x y} {
    set inst [odb::dbInst_create $::block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Scan flops by clock domain
set clock_of_net [dict create]
set domains [dict create sched_clk {} fab_clk {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        error "scan_stitch: [$inst getName] ($master) is not a scan flop"
    }
    if {![string match SDF* $master]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', not sched_clk or fab_clk"
    }
    lassign [center $inst] x y
    dict lappend domains $clock [list $inst $x $y [bare [$inst getName]]]
}

set sched_count [llength [dict get $domains sched_clk]]
set fab_count [llength [dict get $domains fab_clk]]
puts "scan_stitch: $sched_count sched_clk flops, $fab_count fab_clk flops"
set fab_chains [expr {$scan_chain_count - $scan_sched_chains}]
set chains [concat [partition [dict get $domains sched_clk] $scan_sched_chains] \
    [partition [dict get $domains fab_clk] $fab_chains]]

# Free scan_out from the tie that holds it low until stitching. Synthesis may have put a port
# buffer between the tie and the port, and that buffer is kept to drive the port.
set se_master [[ord::get_db] findMaster $scan_enable_buffer]
set out_master [[ord::get_db] findMaster $scan_out_buffer]
set ties {}
set out_buffers {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port scan_out\[$chain\]"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_out_$chain"]
        $bterm connect $net
    }
    if {[llength [$net getBTerms]] > 1} {
        $bterm disconnect
        set net [new_net "scan_out_$chain"]
        $bterm connect $net
    }
    set buffer ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            $iterm disconnect
            lappend ties $inst
        } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "Y"} {
            set input [$inst findITerm A]
            set tie [[$input getNet] getFirstOutput]
            if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
                error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName], which is not tied low"
            }
            lappend ties [$tie getInst]
            $input disconnect
            set buffer $inst
        } else {
            error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName] ($master), not a tie"
        }
    }
    lappend out_buffers $buffer
}
foreach name [lsort -unique [lmap inst $ties {$inst getName}]] {
    set tie [$block findInst $name]
    set tied [[$tie findITerm L] getNet]
    if {$tied eq "NULL" || [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        odb::dbInst_destroy $tie
        if {$tied ne "NULL"} {
            odb::dbNet_destroy $tied
        }
    }
}

# Stitch: scan_in, then each QN into the next SI, the last through a buffer to scan_out
set listing [open $layout_dir/scan_chains.txt w]
puts $listing "# chain order instance"
set chain_sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [order_synchronizers [lindex $chains $chain]]
    lappend chain_sizes [llength $flops]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set previous [$bterm getNet]
    if {$previous eq "NULL"} {
        set previous [new_net "scan_in_$chain"]
        $bterm connect $previous
    }
    set order 0
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "scan_q_${chain}_$order"]
            $qn connect $previous
        }
        puts $listing "$chain $order [lindex $flop 3]"
        incr order
    }
    set buffer [lindex $out_buffers $chain]
    if {$buffer ne ""} {
        [$buffer findITerm A] connect $previous
    } else {
        lassign [center [lindex $flops end 0]] x y
        new_buffer "scan_out_buffer_$chain" $out_master $previous [[$block findBTerm "scan_out\[$chain\]"] getNet] $x $y
    }
}
close $listing
puts "scan_stitch: chain lengths $chain_sizes"

# Scan enable tree: leaves of consecutive flops along each chain, then levels up to the port
set nodes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    for {set start 0} {$start < [llength $flops]} {incr start $scan_enable_fanout} {
        set pins {}
        foreach flop [lrange $flops $start [expr {$start + $scan_enable_fanout - 1}]] {
            lappend pins [[lindex $flop 0] findITerm SE]
        }
        lappend nodes $pins
    }
}
set level 0
while {1} {
    set buffers {}
    set index 0
    foreach pins $nodes {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [center [$pin getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        set net [new_net "scan_en_${level}_$index"]
        foreach pin $pins {
            $pin connect $net
        }
        set buffer [odb::dbInst_create $block $se_master "scan_en_buffer_${level}_$index"]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        lappend buffers [$buffer findITerm A]
        incr index
    }
    puts "scan_stitch: scan enable level $level, [llength $buffers] buffers"
    incr level
    if {[llength $buffers] <= $scan_enable_fanout} {
        break
    }
    set nodes {}
    for {set start 0} {$start < [llength $buffers]} {incr start $scan_enable_fanout} {
        lappend nodes [lrange $buffers $start [expr {$start + $scan_enable_fanout - 1}]]
    }
}
set scan_en [[$block findBTerm scan_en] getNet]
foreach pin $buffers {
    $pin connect $scan_en
}
