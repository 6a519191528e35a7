# ==============================================================================
# config.mk  Top level synthesis settings
# ==============================================================================
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
RAM_VIEWS    := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = cdf_top
export DESIGN_NICKNAME = cdf_top
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/cdf_top/func.sdc
export SYNTH_HDL_FRONTEND  = slang

# The partition is hardened on its own and read here as a block.
export SYNTH_BLACKBOXES       = cdf_port
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/cdf_top/synth_canonicalize.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The regfile ships no GDS, so the merge stops without this.
export ADDITIONAL_LEFS  = $(RAM_VIEWS)/lef/fakeram7_256x32.lef \
                          $(RAM_VIEWS)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(RAM_VIEWS)/lib/NLDM/fakeram7_256x32.lib \
                          $(RAM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The allocation loop closes in one core cycle across the switch strip, so
# LVT leads and SLVT is offered for the core logic.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 831.7
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc

# The partition's tap master, not the platform's LVT one for the top's
# first threshold: sign-off's wells check knows a tap by the masters of the
# top's own database, and with the LVT one it read every n-well row inside
# the partitions as reaching no tap (sign-off run on top run 29a).
export TAP_CELL_NAME          = TAPCELL_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The top's own registers take chains 32 to 43, eleven on the core clock
# and one on the register port clock.
export SCAN_CHAINS = core_clk {32 33 34 35 36 37 38 39 40 41 42} reg_clk 43

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# M8 and M9 carry the power mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
