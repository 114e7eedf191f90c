# Picture of the final layout for the README: the macros, the region outlines and the routed clock trees

source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef_tech
foreach lef [concat $tech_lef_cells $tech_lef_macros] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# With every signal wire shown the picture is one flat colour at this size, and over 300 KB
save_image -width 640 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PNG_FILE)
