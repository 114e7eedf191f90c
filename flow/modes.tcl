# Functional and shift modes at both corners, so that repairs and reports cover the scan paths too.
# Sourced again whenever the clock latencies change, so that the port budgets follow the trees.

if {![info exists ::env(SHIFT_SDC_FILE)] || $::env(SHIFT_SDC_FILE) eq ""} {
    error "modes: SHIFT_SDC_FILE is not set"
}
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
if {"shift_fast" ni [lmap scene [sta::scenes] {$scene name}]} {
    define_scene shift_slow -mode shift -liberty [concat $tech_lib_ss $tech_lib_macros]
    define_scene shift_fast -mode shift -liberty [concat $tech_lib_ff $tech_lib_macros]
}
set_mode func
