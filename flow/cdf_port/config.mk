# ==============================================================================
# config.mk  Port partition synthesis settings
# ==============================================================================
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = cdf_port
export DESIGN_NICKNAME = cdf_port
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/cdf_port/func.sdc
export SYNTH_HDL_FRONTEND  = slang

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The receive and transmit logic runs at 156 and 312 MHz and needs no SLVT.
# RVT comes first, so flops and clock buffers are RVT and leak little while
# the links idle.
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 831.7
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline's area A: standard cells with taps, clock and repair buffers
# after the detailed route of run 19 (um2), the RTL frozen since then.
export PORT_ROUTED_AREA = 3818.6

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Chains by clock, in the order of the scan ports: core, lane 0, lane 1,
# transmit.
export SCAN_CHAINS = core_clk 0 rx0_clk 1 rx1_clk 2 tx_clk 3

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The top routes M7 over the partitions and M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
