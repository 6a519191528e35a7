# ==============================================================================
# backend.mk  Top level settings after placement
# ==============================================================================
# The stages from the clock tree on read this file in place of config.mk, so
# that their settings leave synthesis and placement as they are.
include $(dir $(DESIGN_CONFIG))config.mk

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The RAMs have one view, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# LVT buffers, like the flops, with strong leaves for the 60 ps clock slew
# limit. The partitions' placed views carry a nonsensical clock tree path
# (810 ps), so the builder ignores macro insertion delay and the hooks level
# the sinks instead. Dummy loads are left out because the builder picks them
# from the fast libraries, whose cells it cannot map to a layout (CTS-0118).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
                  -balance_levels -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
                  -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L

# Sink balancing: a strong buffer at the sinks and a chain of small ones.
export CTS_LEAF_BUFFER  = BUFx12f_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# From global route to the command's extraction on the routed top, setup
# lost 10.0 and 10.8 ps and hold at FF 9.3 and 7.7 ps (runs 29 and 29a:
# -3.1 to -13.1 ps and +2.1 to -7.2 ps; runs 30 and 30a: -2.0 to -12.8 ps
# and +1.6 to -6.1 ps). The repair on the routed database, which was to
# take that loss back, swept the whole die in each router pass (about 50
# minutes at 11 threads) and had not ended after two passes and a restart
# on run 30. The global route's repair therefore keeps the setup that the
# route loses, with 4 ps to spare: on run 31's tree it reached +15.2 ps with
# 89 buffers and 167 cells resized. A hold margin of 20 ps is not kept:
# on run 31's tree 18,493 endpoints read less, against 493 below 10 ps (in
# run 29's first global route, 14,400 chain links read 6 to 20 ps).
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 10
# With 15 ps kept for setup, the hold repair at the merge RAMs' read address
# inputs (50 ps of hold each) stopped at -52.9 ps on run 31's tree (run 31b),
# where it had reached +9.9 ps with no setup margin (run 31). Hold repair
# may take setup down to 0; the routed repair's threshold swaps take setup
# back (two swaps for -12.8 ps on run 30).
export HOLD_REPAIR_SETUP_MARGIN = 0
# The timing repair after global route runs again at the top since the
# 150 um band. In run 19, on the 110 um band, its setup repair started from
# -934.5 ps at 1,307 endpoints, ran more than 1,684 iterations although
# -max_iterations 400 was given, and ended at -327.5 ps; the hold repair
# after it, at 3,613 endpoints, had not ended an hour later. On the 150 um
# band run 27 read -41.4 ps at 79 endpoints after repair_design.
export GRT_TIMING_REPAIR     = 1
export GRT_SETUP_REPAIR_ARGS = -max_iterations 400 -skip_last_gasp
# Hold margin of the repair on the routed database (eco.tcl): the extraction is read there, so 5 ps covers what the
# signoff command's own extraction may read worse.
export ECO_HOLD_MARGIN    = 5
# The repair on the routed database ran at the top in runs 29 and 30. Run
# 28, without it, ended at -35.6 ps of setup over 8 endpoints and -21.4 ps
# of hold over 110 with the flow's extraction, 99 of them where the lookup
# feeds the source queue, which read +10 ps or more at global route. Each
# router pass after that repair swept the whole die (about 50 minutes at 11
# threads on run 30, which did not end), so the top now leaves the buffer
# repair out and repairs by threshold swaps alone, which move no wire
# (eco_swaps in eco_hooks.tcl).
export ECO_REPAIR         = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_CLK_ROUTING_LAYER    = M4
# With 0.25, as in the partition, run 18a's global route still had 60
# overflow after its 50 extra iterations (about two hours), 52 of them on
# M5 and M7 and 28 of its 30 markers vertical, over the partitions near
# their inner edges. 0.20 gives each layer a fifteenth more capacity.
export ROUTING_LAYER_ADJUSTMENT = 0.20
# The stage writes its database even with overflow left, so that the report
# names it; detailed routing is started only once it reads zero.
export GRT_ALLOW_CONGESTION     = 1
# The router's passes are no longer cut short at the top. Run 22 stopped
# after one pass, which on the 110 um band ended with RAM pins that it could
# not reach (DRT-0255, runs/top_route.rst, section 10.4).
export DROUTE_END_ITER          = 64

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The partition's layout goes in as a macro, next to the platform's cells.
# It stands beside the views folder, as in the partition's own build, and
# KLayout reads the DEF with the partition's abstract among the LEFs.
export ADDITIONAL_GDS = $(abspath $(PORT_VIEWS)/../6_final.gds)
ifneq ($(filter do-gds do-klayout do-gds-merged,$(MAKECMDGOALS)),)
export ADDITIONAL_LEFS += $(PORT_VIEWS)/cdf_port.lef
endif
