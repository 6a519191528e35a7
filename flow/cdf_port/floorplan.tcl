# ==============================================================================
# floorplan.tcl  Port partition outline, pins, taps and power grid
# ==============================================================================
source $::env(FLOW_DIR)/common/scan.tcl

set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $stage_dir/1_synth.v
link_design cdf_port
# The constraints' flow branch frees scan_en and holds receive inputs from the pin
set ::flow_constraints 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan_swap_flops $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Portrait 1:1.5 at 58% utilization of A, the routed standard-cell area
# with taps, clock and repair buffers (PORT_ROUTED_AREA). Without a routed
# run, the scan netlist's area plus 15% stands for it.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site_width   0.054
set row_height   0.270
set utilization  0.58
set aspect       1.5
set growth       1.15
if {[info exists ::env(PORT_ROUTED_AREA)] && $::env(PORT_ROUTED_AREA) ne ""} {
    set area $::env(PORT_ROUTED_AREA)
} else {
    set area [expr {$cell_area * $growth}]
}
set core_width   [expr {round(sqrt($area / ($utilization * $aspect)) / $site_width) * $site_width}]
set core_height  [expr {round($core_width * $aspect / $row_height) * $row_height}]

# The margin keeps the pins clear of the rows and the grid's strap ends.
set margin_x     [expr {10 * $site_width}]
set margin_y     [expr {2 * $row_height}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

utl::report [format "Outline: scan netlist %.1f um2, A %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block scan_netlist_area $cell_area
odb::dbDoubleProperty_create $block outline_area $area

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/cdf_port/pdn.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/cdf_port/pins.tcl

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
write_db $stage_dir/2_floorplan.odb
file copy -force $::env(SDC_FILE) $stage_dir/2_floorplan.sdc
