# ==============================================================================
# netlist.tcl  Verilog netlist of a placed or routed database
# ==============================================================================
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Physical cells
# ------------------------------------------------------------------------------
# Taps, fill and decaps have no signal pin and no model, so they stay out.
set physical [list]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal 0
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical $master }
}
puts "netlist: leaving out [join $physical { }]"

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
