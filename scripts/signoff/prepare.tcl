# ==============================================================================
# prepare.tcl  Netlist and placement parasitics of one level
# ==============================================================================
foreach library $::env(CHECK_LIBERTY) { read_liberty $library }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Taps, fill and decaps have no signal pin and no timing, so they stay out.
set physical [list]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal 0
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
utl::report "prepare: netlist of [$block getName] in $::env(CHECK_NETLIST)"

# ------------------------------------------------------------------------------
# Placement parasitics
# ------------------------------------------------------------------------------
# Only where no extracted SPEF is given. ASAP7 has one set of RC for every
# corner, so one file serves all three.
if {$::env(CHECK_SPEF) ne ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
    utl::report "prepare: placement parasitics in $::env(CHECK_SPEF)"
}
