# ==============================================================================
# check_constraints.tcl  Constraint, macro and supply check of a placed level
# ==============================================================================
# One session a mode. It fails on an SDC object that matches nothing, an
# illegal macro or an unconnected supply pin, and writes what check_setup
# left unconstrained to CHECK_FACTS, which check_summary.tcl judges across
# the modes.

set failures [list]
set facts    [open $::env(CHECK_FACTS) w]

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(CHECK_DB)

utl::teeStringBegin
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects|matches no} $line]} {
        lappend failures "sdc: $line"
    }
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Unconstrained items
# ------------------------------------------------------------------------------
utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
set kind ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*?)\.?$} $line -> kind]} continue
    if {$kind eq "" || ![regexp {^\s+(\S.*)$} $line -> name]} continue
    switch -glob -- $kind {
        "input ports missing*" {
            # An asynchronous input is bounded by set_max_delay instead.
            set bounded 0
            foreach path_end [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1] {
                if {[$path_end is_path_delay]} { set bounded 1 }
            }
            if {!$bounded} { puts $facts "input_delay $name" }
        }
        "output ports missing*" { puts $facts "output_delay $name" }
        "unconstrained endpoint*" {
            # A pin that a bound or a one-sided check times is constrained.
            set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
            set timed 0
            foreach path_end [find_timing_paths -to $object -path_delay min_max -group_path_count 2] {
                if {![$path_end is_unconstrained]} { set timed 1 }
            }
            if {!$timed} { puts $facts "endpoint $name" }
        }
        "unclocked*" { puts $facts "unclocked $name" }
        default { lappend failures "check_setup: $kind: $name" }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every block instance is fixed, on the manufacturing grid, inside the core
# and clear of every other one.
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes [list]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro: $name at ($x, $y) is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 20} { lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open > 20} { lappend failures "supply: [expr {$open - 20}] more supply pins unconnected" }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
close $facts
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    error "check_constraints: [llength $failures] failures with [file tail $::env(CHECK_SDC)]"
}
utl::report "check_constraints: [file tail $::env(CHECK_SDC)] passed"
