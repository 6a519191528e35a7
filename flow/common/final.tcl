# ==============================================================================
# final.tcl  Fill, final database, netlist and extracted timing
# ==============================================================================
# Hook points (flow/<level>/final_hooks.tcl): final_before_write.
source $::env(FLOW_DIR)/common/stage.tcl
stage_hooks final

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
stage_load 5_3_eco.odb 1
set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
stage_hook final_before_write

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
# Database and DEF go out before extraction, which drops the router's patches.
# The DEF stands in the flow's results folder, whose layer file the GDS merge
# reads with LEF paths from there.
stage_write 6_final
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only [list]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stage_dir/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The platform's rules hold one RC corner, which both timing corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stage_dir/6_final.spef
}
stage_report 6_final
