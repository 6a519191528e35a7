# ==============================================================================
# power.tcl  Power of a placed or routed database from SAIF
# ==============================================================================
set reports $::env(POWER_REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach liberty $::env(POWER_LIBERTY) { read_liberty $liberty }
read_db $::env(POWER_ODB)

# A database with a clock tree is timed with propagated clocks.
if {[info exists ::env(POWER_CLOCK_TREE)] && $::env(POWER_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
source $::env(POWER_RC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $reports/annotation.txt

# Register and clock gate clock pins, counted apart because a gated or
# stopped clock is where an unannotated pin would mislead most. Pins on a
# clock port's own net take the SDC clock's activity instead of the SAIF's.
set origins [dict create saif 0 clock 0]
set gate_clock_pins [lmap gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {get_pins [get_full_name $gate]/CLK}]
foreach pin [concat [all_registers -clock_pins] $gate_clock_pins] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
set handle [open $reports/clock_annotation.txt w]
dict for {origin count} $origins { puts $handle "$origin $count" }
close $handle

# Clock port nets: before the clock tree nothing but the port drives them,
# so their switching is in no instance's power
file delete $reports/clock_nets.txt
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set handle [open $reports/clock_nets.txt a]
        puts $handle "activity [get_full_name $source] [lindex [get_property $source activity] 0]"
        close $handle
        report_net -digits 4 [get_full_name $source] >> $reports/clock_nets.txt
    }
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
report_power > $reports/power.txt
report_power -format json > $reports/power.json
report_power -instances [get_cells *] -format json > $reports/instances.json
