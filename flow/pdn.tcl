# Power grid: M1 and M2 cell rails, M9 and M8 straps over the core, nothing on M3 to M7

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {$strap_pitch / 4}]

# Rails and M9. Each rail meets every M9 strap of its net through a stack of two cuts a layer, which
# keeps the stacks narrow on the vertical signal layers (with four, the final slack fell from +21.7
# to -57.5 ps). Cuts are 0.114 um apart on every layer, because the generator's default pitch breaks
# the V6 and V8 spacing rules of the kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $strap_cut_pitch -max_columns $stack_cuts

# Macro supply pins, M4 bars that alternate VSS and VDD every 0.384 um
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $strap_cut_pitch -max_columns $stack_cuts

pdngen

# M8 mesh. M8 runs parallel to the rails, so the generator takes a grid with M8 straps to leave its
# rails without a strap above them and stops (PDN-0178, PDN-0179). The M8 straps are therefore a
# second grid, built on the first, with the M9 straps given again on the same tracks for its vias.
# They lie over the middle of each row, the nets taking turns. The generator keeps them only over the
# macro arrays, and the rows get theirs from pdn_rows.tcl.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set row_strap_width 0.10
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $row_strap_width -spacing [expr {$row_height - $row_strap_width}] \
    -pitch [expr {2 * $row_height}] -offset [expr {$row_height / 2}] -starts_with POWER
add_pdn_stripe -grid mesh -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $strap_cut_pitch

pdngen

# Short M8 pieces. Where a macro's stacks cut an M8 strap on both sides, the generator leaves a piece
# about 2.2 um long under one M9 strap and ends it 40 nm from a stack's M8 pad, short of the kit's
# 80 nm end spacing (M8.S.5). Such a piece joins nothing but the M9 strap above it, so it is removed
# with its cuts.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set piece_height [expr {round($row_strap_width * $dbu)}]
set piece_length [expr {round($strap_width * $dbu)}]
set pieces_removed 0
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        set pieces {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"
                && [$box getDY] == $piece_height && [$box getDX] < $piece_length} {
                lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                incr pieces_removed
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "pdn: $pieces_removed short M8 pieces removed"

source $flow_dir/pdn_rows.tcl
