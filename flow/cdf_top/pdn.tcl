# ==============================================================================
# pdn.tcl  Top level power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails, straps and mesh
# ------------------------------------------------------------------------------
# M5 and M6 straps feed the band's rows and cross the RAMs, M7 straps run
# over everything and land on the partitions' M6 pins, and the M8 and M9
# mesh is fed from the chip's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch  0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 21.6 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array breaks V6 spacing, so its cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default via array breaks the V8 rules, so its cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells cdf_port -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.000
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# ------------------------------------------------------------------------------
# RAMs
# ------------------------------------------------------------------------------
# The core grid's M5 straps cross each RAM's M4 supply rails, and
# ram_straps.tcl adds two more pairs over each after pdngen.
define_pdn_grid -name rams -macro -cells {fakeram7_256x32 fakeregfile_128x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Further M5 straps over the RAMs, whose rails one strap pair fed
source $::env(FLOW_DIR)/cdf_top/ram_straps.tcl
top_ram_straps
