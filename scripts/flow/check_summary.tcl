# ==============================================================================
# check_summary.tcl  Items that no mode constrains
# ==============================================================================
# A mode may leave an endpoint untimed (shift stops the clock behind a gate,
# functional mode ignores the scan outputs) as long as another mode times it.
# An item that every mode's facts list is unconstrained, and fails.

set files $::env(CHECK_FACTS)
if {[llength $files] < 2} { error "check_summary: needs the facts of every mode, got '$files'" }

set common [list]
foreach file $files {
    set handle [open $file]
    set items [lsort -unique [split [string trim [read $handle]] "\n"]]
    close $handle
    if {$file eq [lindex $files 0]} {
        set common $items
    } else {
        set common [lmap item $common { expr {$item in $items ? $item : [continue]} }]
    }
}

set common [lsearch -all -inline -not -exact $common ""]
foreach item [lrange $common 0 49] { puts "FAIL unconstrained in every mode: $item" }
if {[llength $common]} {
    error "check_summary: [llength $common] items are unconstrained in every mode"
}
puts "check_summary: every endpoint and port is constrained in some mode"
