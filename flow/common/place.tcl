# ==============================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ==============================================================================
source $::env(FLOW_DIR)/common/scan.tcl

set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $stage_dir/2_floorplan.odb
# The constraints' flow branch frees scan_en and holds receive inputs from the pin
set ::flow_constraints 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# buffer_ports leaves out inputs under case analysis, so scan_mode and
# scan_en get theirs by insert_buffer.
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_R
set clock_ports [list]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {![llength $loads]} continue
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name "input_[regsub -all {\W} $name _]"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Steps of a level's own, in flow/<level>/place_hooks.tcl, which may also
# set the placer's options in ::place_global_args.
set ::place_global_args {-density 0.70}
set hooks $::env(FLOW_DIR)/$::env(DESIGN_NAME)/place_hooks.tcl
if {[file exists $hooks]} { source $hooks }

# The pins stand where the floorplan put them, so the placer counts their
# wires and draws the port logic to its edge.
global_placement {*}$::place_global_args -pad_left 1 -pad_right 1
if {[llength [info procs place_after_global]]} { place_after_global }

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Bands of ten rows keep each link short without long returns.
scan_stitch_chains $::env(SCAN_CHAINS) [expr {round(2.7 * [$block getDbUnitsPerMicron])}] BUFx4f_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
if {$::env(PLACE_STOP) ne "global"} {
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    # Setup repair on the legal placement, with a margin for the tree
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 10
    detailed_placement
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
# Port, scan and repair buffers join the supply nets by the grid's rules.
global_connect
write_db $stage_dir/3_place.odb
file copy -force $::env(SDC_FILE) $stage_dir/3_place.sdc

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/timing_report.tcl
