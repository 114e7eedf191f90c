# Extraction of a routed tumbes_txs DEF with the kit's rules, outside the flow's own sessions

foreach name {TECH_DIR DEF_FILE SPEF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract: $name is not set"
    }
}
source $::env(TECH_DIR)/tech.tcl

read_lef $tech_lef_tech
foreach lef [concat $tech_lef_cells $tech_lef_macros] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef $::env(SPEF_FILE)
