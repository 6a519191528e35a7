# ==============================================================================
# cell_count.tcl  Standard cells of a database by threshold
# ==============================================================================
# Counts every instance of a standard-cell master with a signal pin, so
# taps, fill and decaps stay out, and the block instances by master.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set counts [dict create]
set blocks [dict create]
set signal [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr blocks $name
        continue
    }
    if {![dict exists $signal $name]} {
        set has_signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set has_signal 1 }
        }
        dict set signal $name $has_signal
    }
    if {![dict get $signal $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} { set flavour other:$name }
    dict incr counts $flavour
}

set handle [open $::env(CHECK_RESULT) w]
dict for {flavour count} $counts { puts $handle "cells\t$flavour\t$count" }
dict for {name count} $blocks { puts $handle "blocks\t$name\t$count" }
puts $handle "done"
close $handle
