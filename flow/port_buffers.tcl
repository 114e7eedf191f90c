# Buffers for the inputs that meet logic directly
#
# Setup repair takes out buffers, and in the CI flow of f3d1aa2 the placement's repair took out the
# one on pt_in[194], which sign-off's port check then failed. On the routed layouts the ECO rounds'
# repair left pay_tvalid driving gates directly (sign-off's port check on the flow of the fetch
# credit change). Each stage that repairs calls this after its repairs, and the routed stages route
# the new buffer's nets with the rest. Inputs held constant in this mode, such as the scan enable, and the
# clocks are left alone.
proc buffer_bare_inputs {} {
    set block [ord::get_db_block]
    set bare {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL" || [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend bare [$net getName]
                break
            }
        }
    }
    foreach name $bare {
        insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets $name] -buffer_name port_buffer
    }
    puts "inputs given a buffer after repair: [llength $bare] $bare"
}
