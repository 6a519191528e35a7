# ==============================================================================
# place_repair.tcl  Setup repair trial on the placed top
# ==============================================================================
# Measures what setup repair after legalization gives the placed top. The
# placed database and its report stay as they are; the repaired figures go
# to reports/3_place_repair_timing.txt.

set stage_dir $::env(STAGE_DIR)
set reports   $stage_dir/reports

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $stage_dir/3_place.odb
# The constraints' flow branch frees scan_en and holds receive inputs from the pin
set ::flow_constraints 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# The common report writes the placement report's name, so the placement's
# own report is set aside while it runs.
file copy -force $reports/3_place_timing.txt $reports/3_place_timing.saved
source $::env(FLOW_DIR)/common/timing_report.tcl
file rename -force $reports/3_place_timing.txt $reports/3_place_repair_timing.txt
file rename -force $reports/3_place_timing.saved $reports/3_place_timing.txt
