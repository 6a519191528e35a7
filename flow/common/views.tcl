# ==============================================================================
# views.tcl  Abstract and timing view of a placed block
# ==============================================================================
# One corner a session, because with several corners loaded every view gets
# the slow corner's clock to output.

set stage_dir $::env(STAGE_DIR)
set design    $::env(DESIGN_NAME)
set corner    $::env(VIEW_CORNER)
set libraries [dict get [list \
    slow    $::env(WC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES) \
    fast    $::env(BC_NLDM_LIB_FILES)] $corner]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $stage_dir/3_place.odb

# Without the driving cell, which write_timing_model would add to every arc
set ::block_views 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
file mkdir $stage_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/views/$design.lef
}
