# ==============================================================================
# Makefile  Calidris-DF build, flow and check targets
# ==============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 8
FLOW_BUILD ?= build/flow
CI_BUILD   ?= build/ci

.PHONY: help
help:
	@echo "Flow: port-synth port-floorplan port-place port-views"
	@echo "      top-synth top-floorplan top-place ci-flow flow-check"

# ==============================================================================
# Physical flow
# ==============================================================================
# Each stage reruns when the content of its inputs changes. Its hash file is
# rewritten only then, and the stage's outputs depend on that file alone.

# ------------------------------------------------------------------------------
# Settings of both levels
# ------------------------------------------------------------------------------
# The platform's list is repeated because a command-line value replaces it.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
RTL        ?= $(sort $(wildcard rtl/*.sv))
PORT_RTL   ?= $(addprefix rtl/,cdf_sync.sv cdf_reset_sync.sv cdf_clock_gate.sv cdf_clock_mux.sv \
                cdf_rx_lane.sv cdf_elastic_buffer.sv cdf_deskew.sv cdf_rx_unpack.sv cdf_tx_gather.sv \
                cdf_tx_fifo.sv cdf_tx_pack.sv cdf_tx_lane.sv cdf_port_regs.sv cdf_port.sv)
TOP_RTL    ?= $(RTL)
PLACE_STOP ?= detail
# The top reads the partition's views from its own build unless pointed elsewhere
PORT_VIEW_DIR ?= $(FLOW_BUILD)/cdf_port/views

COMMON_TCL := flow/common/libraries.tcl flow/common/scan.tcl

ORFS = FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1) \
       PLACE_STOP=$(PLACE_STOP) PORT_VIEWS=$(abspath $(PORT_VIEW_DIR)) \
       $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs \
       NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE)" \
       "VERILOG_FILES=$(abspath $(if $(filter cdf_top,$(1)),$(TOP_RTL),$(PORT_RTL)))"

# $(call input_hash,files,settings)
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# $(call synthesize,level)
define synthesize
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	$(call ORFS,$(1)) $(CURDIR)/$(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	mkdir -p $(FLOW_BUILD)/$(1)/reports
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $@
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/1_synth_stat.txt
endef

# $(call stage,level,script,log)
define stage
	mkdir -p $(FLOW_BUILD)/$(1)/reports
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)
endef

FORCE:
.PHONY: FORCE

# ------------------------------------------------------------------------------
# Port partition
# ------------------------------------------------------------------------------
PORT     := $(FLOW_BUILD)/cdf_port
PORT_SDC := constraints/cdf_port/func.sdc constraints/cdf_port/shift.sdc

.PHONY: port-synth port-floorplan port-place port-views
port-synth:     $(PORT)/1_synth.v
port-floorplan: $(PORT)/2_floorplan.odb
port-place:     $(PORT)/3_place.odb
port-views:     $(PORT)/views/cdf_port.lef

$(PORT)/1_synth.hash: FORCE
	$(call input_hash,$(PORT_RTL) flow/cdf_port/config.mk,$(DONT_USE))
$(PORT)/1_synth.v: $(PORT)/1_synth.hash
	$(call synthesize,cdf_port)

$(PORT)/2_floorplan.hash: $(PORT)/1_synth.v FORCE
	$(call input_hash,$< flow/cdf_port/config.mk flow/cdf_port/floorplan.tcl flow/cdf_port/pins.tcl flow/cdf_port/pdn.tcl $(COMMON_TCL) $(PORT_SDC),)
$(PORT)/2_floorplan.odb: $(PORT)/2_floorplan.hash
	$(call stage,cdf_port,flow/cdf_port/floorplan.tcl,2_floorplan)

$(PORT)/3_place.hash: $(PORT)/2_floorplan.odb FORCE
	$(call input_hash,$< flow/common/place.tcl flow/common/timing_report.tcl $(COMMON_TCL) $(PORT_SDC),$(PLACE_STOP))
$(PORT)/3_place.odb: $(PORT)/3_place.hash
	$(call stage,cdf_port,flow/common/place.tcl,3_place)

$(PORT)/views.hash: $(PORT)/3_place.odb FORCE
	$(call input_hash,$< flow/common/views.tcl $(COMMON_TCL) $(PORT_SDC),)
$(PORT)/views/cdf_port.lef: $(PORT)/views.hash
	mkdir -p $(PORT)/views
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner $(call ORFS,cdf_port) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
TOP     := $(FLOW_BUILD)/cdf_top
TOP_SDC := constraints/cdf_top/func.sdc constraints/cdf_top/shift.sdc

.PHONY: top-synth top-floorplan top-place
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb

$(TOP)/1_synth.hash: FORCE
	$(call input_hash,$(TOP_RTL) flow/cdf_top/config.mk flow/cdf_top/synth_canonicalize.tcl,$(DONT_USE))
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(call synthesize,cdf_top)

$(TOP)/2_floorplan.hash: $(TOP)/1_synth.v $(PORT_VIEW_DIR)/cdf_port.lef FORCE
	$(call input_hash,$(TOP)/1_synth.v $(wildcard $(PORT_VIEW_DIR)/*) flow/cdf_top/config.mk flow/cdf_top/floorplan.tcl flow/cdf_top/pins.tcl flow/cdf_top/pdn.tcl $(COMMON_TCL) $(TOP_SDC),)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	$(call stage,cdf_top,flow/cdf_top/floorplan.tcl,2_floorplan)

$(TOP)/3_place.hash: $(TOP)/2_floorplan.odb FORCE
	$(call input_hash,$< flow/common/place.tcl flow/common/timing_report.tcl $(COMMON_TCL) $(TOP_SDC),$(PLACE_STOP))
$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call stage,cdf_top,flow/common/place.tcl,3_place)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# CI places the partition through global placement in its own folder, then
# holds it to its constraints and to the floorplan and scan targets.
.PHONY: ci-flow flow-check
ci-flow:
	$(MAKE) --no-print-directory port-place FLOW_BUILD=$(CI_BUILD) PLACE_STOP=global
	$(MAKE) --no-print-directory flow-check FLOW_BUILD=$(CI_BUILD) PLACE_STOP=global CHECK_LEVELS=cdf_port

CHECK_LEVELS ?= cdf_port cdf_top
flow-check:
	for level in $(CHECK_LEVELS); do \
	    reports=$(CURDIR)/$(FLOW_BUILD)/$$level/reports; \
	    mkdir -p $$reports; \
	    for mode in func shift; do \
	        CHECK_DB=$(CURDIR)/$(FLOW_BUILD)/$$level/3_place.odb \
	        CHECK_SDC=$(CURDIR)/constraints/$$level/$$mode.sdc \
	        CHECK_FACTS=$$reports/check_constraints_$$mode.txt \
	        $(call ORFS,$$level) run RUN_SCRIPT=$(CURDIR)/scripts/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode; \
	    done; \
	    CHECK_FACTS="$$reports/check_constraints_func.txt $$reports/check_constraints_shift.txt" \
	    $(call ORFS,$$level) run RUN_SCRIPT=$(CURDIR)/scripts/flow/check_summary.tcl RUN_LOG_NAME_STEM=check_summary; \
	    CHECK_DB=$(CURDIR)/$(FLOW_BUILD)/$$level/3_place.odb \
	    CHECK_REPORT=$$reports/check_floorplan.txt \
	    $(call ORFS,$$level) run RUN_SCRIPT=$(CURDIR)/scripts/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan; \
	done

# ==============================================================================
# Verification
# ==============================================================================
.PHONY: ci formal model bench

# make model, outside CI
include model/murphi/model.mk
# The landing checks: function of both levels, the partition placed through
# global placement with its checks, and early sign-off of both levels.
ci:
	scripts/ci_steps.sh

formal:
	sby -f -j 2 --prefix build/formal/cdf_elastic_buffer formal/cdf_elastic_buffer.sby

bench:
	signoff run signoff/cdf_top.toml --only lock,design,bench --out build/bench/cdf_top

# ==============================================================================
# Power
# ==============================================================================
POWER_BUILD     ?= build/power
POWER_PORT_ODB  ?= $(PORT)/3_place.odb
POWER_TOP_ODB   ?= $(TOP)/3_place.odb
POWER_PORT_ARGS ?=
POWER_TOP_ARGS  ?=

.PHONY: power power-selftest
# Both levels run and the worse status is returned: 1 over the limit, 2 no estimate.
power:
	status=0; \
	for level in cdf_port cdf_top; do \
	    if [[ $$level == cdf_port ]]; then args="--odb $(POWER_PORT_ODB) $(POWER_PORT_ARGS)"; \
	    else args="--odb $(POWER_TOP_ODB) --port-views $(PORT)/views $(POWER_TOP_ARGS)"; fi; \
	    scripts/power/power.py --level $$level --out $(POWER_BUILD) $$args || { code=$$?; (( code > status )) && status=$$code; }; \
	done; \
	exit $$status

power-selftest:
	PORT_ODB=$(POWER_PORT_ODB) scripts/power/selftest.sh
