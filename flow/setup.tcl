# Libraries, technology setup, design and constraints for one layout stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

foreach name {NETLIST TECH_DIR SDC_FILE LAYOUT_DIR THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setup: $name is not set"
    }
}
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# Technology setup made from the kit: file lists, usable cells and layer RC
source $::env(TECH_DIR)/tech.tcl
set platform_dir $tech_platform
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# Physical views
if {[info exists from_stage]} {
    read_db $layout_dir/$from_stage.odb
} else {
    read_lef $tech_lef_tech
    foreach lef [concat $tech_lef_cells $tech_lef_macros] {
        read_lef $lef
    }
}

# Timing views, slow and fast, the macros' typical view in both
define_corners slow fast
foreach corner {slow fast} libraries [list $tech_lib_ss $tech_lib_ff] {
    foreach library [concat $libraries $tech_lib_macros] {
        read_liberty -corner $corner $library
    }
}
set_dont_use $tech_dont_use
source $tech_layer_rc

# Design
if {![info exists from_stage]} {
    read_verilog $::env(NETLIST)
    link_design $design
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
