# ==============================================================================
# views.tcl  Abstract, timing and netlist views of a routed block
# ==============================================================================
# One corner a session, because with several corners loaded every view gets
# the slow corner's clock to output.

set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN_NAME)
set corner    $::env(VIEW_CORNER)
set views     $stage_dir/views
set libraries [dict get [list \
    slow    $::env(WC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES) \
    fast    $::env(BC_NLDM_LIB_FILES)] $corner]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $stage_dir/6_final.odb

# Without the driving cell, which write_timing_model would add to every arc
set ::block_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The platform's extraction rules hold one RC corner, so every view reads the
# final SPEF.
read_spef $stage_dir/6_final.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
file copy -force $stage_dir/6_final.spef $views/${design}_$corner.spef
if {$corner eq "slow"} {
    # The block's own shapes are its obstructions, because with one rectangle
    # over each occupied layer the top's router found no access to its pins.
    write_abstract_lef $views/$design.lef
    file copy -force $stage_dir/6_final.v $views/$design.v
    foreach mode {func shift} {
        file copy -force [file dirname $::env(SDC_FILE)]/$mode.sdc $views/${design}_$mode.sdc
    }
}
