# ==============================================================================
# backend.mk  Port partition settings after placement
# ==============================================================================
# The stages from the clock tree on read this file in place of config.mk, so
# that their settings leave synthesis and placement as they are.
include $(dir $(DESIGN_CONFIG))config.mk

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# LVT buffers up to x12. Against RVT they took the slow core_clk arrivals
# from 417-556 to 344-459 ps, which the gate enables from ports need. The
# builder's latency balancing is off (-no_insertion_delay), and the hooks
# balance every branch below its own gate (cts_hooks.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Core clock gates, and the chains that balance the branches below them. A
# BUFx2 stage takes about 19 ps at the slow corner.
export CTS_GATE_CELL    = ICGx2_ASAP7_75t_L
export CTS_LEAF_BUFFER  = BUFx8_ASAP7_75t_L
export CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CTS_DELAY_STAGE  = 19

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The margins cover the extraction after routing, which in run 16 read up to
# 15 ps worse in hold than the global route's estimate, and the few ps of
# hold that flat timing at the top reads worse than the block alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15
# Hold margin of the repair on the routed database (eco.tcl): the extraction after routing is read there, so its share of the
# margin is dropped; 8 ps stays for the hold that flat timing at the top
# reads worse inside a block (4 to 6 ps on this kit).
export ECO_HOLD_MARGIN    = 8
# The repair on the routed database is left out for now: on run 18 its
# detailed route, with the wires of 52 repaired nets and of three scan
# enable nets named by DRT-1231 taken off, was still at 1,345 violations
# after its third pass (and a first version ended at 838 after 64), where
# the full route had reached 0.
export ECO_REPAIR         = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_CLK_ROUTING_LAYER    = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
