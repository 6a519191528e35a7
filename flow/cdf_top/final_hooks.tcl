# ==============================================================================
# final_hooks.tcl  Port nets named after their ports
# ==============================================================================

# ------------------------------------------------------------------------------
# Port nets
# ------------------------------------------------------------------------------
# The global route puts a delay cell ahead of some output ports for shift
# hold (global_route_hooks.tcl, shift_port_cell) on a net of its own, and
# the port's old net, which keeps the port's name, then feeds the cell.
# The netlist writer takes a net named after a port for the port itself, so
# run 29's routed netlist drove reg_rdata[14] both from its register and,
# by an assign, from the delay cell, and sign-off's extraction could not
# map those 39 nets (its parasitics check: no or partial parasitics). Here
# every port's net takes the port's name, and a net that held that name
# before takes another. Names only change: no wire or pin moves.
proc final_before_write {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set name [$bterm getName]
        if {[$net getName] eq $name} continue
        set other [$block findNet $name]
        if {$other ne "NULL"} {
            set spare "${name}_core"
            for {set index 1} {[$block findNet $spare] ne "NULL"} {incr index} { set spare "${name}_core$index" }
            $other rename $spare
        }
        $net rename $name
        incr renamed
    }
    utl::report "Port nets: $renamed renamed after their ports"
}
