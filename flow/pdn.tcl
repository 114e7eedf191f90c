# Power grid: M1 and M2 cell rails, M9 straps over the core, M8 straps over the macros

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {$strap_pitch / 4}]

# Core grid. Each rail meets every M9 strap of its net through a stack of two cuts a layer, which
# keeps the stacks narrow on the vertical signal layers. Cuts are 0.114 um apart on every layer,
# because the generator's default pitch breaks the V6 and V8 spacing rules of the kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $strap_cut_pitch -max_columns $stack_cuts

# M8 straps lie over the macros only. Over the rows an M8 strap would cut the rails under it
# from their stacks, since the rails run in the same direction.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $strap_cut_pitch -max_columns $stack_cuts
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $strap_cut_pitch

pdngen
