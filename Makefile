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
	@echo "Flow: port-synth port-floorplan port-place port-cts port-grt port-route port-final port-views"
	@echo "      top-synth top-floorplan top-place top-place-repair top-cts top-grt top-route top-final top-views"
	@echo "      views ci-flow flow-check"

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
# The top reads the partition's views from its own build unless pointed elsewhere.
# It is floorplanned and placed on the views that the partition gives from
# its global route (TOP_PLACE_VIEW_DIR), so that it can start while the
# partition routes. Its clock tree and all that follows read the final views
# (PORT_VIEW_DIR): the tree is balanced to the partition's register arrival,
# which read 249.7 ps in the early views of partition run 36 and 233.0 ps in
# the final views of run 35, and the early abstract lacks the partition's
# signal wires, which the top's router must see.
PORT_VIEW_DIR      ?= $(FLOW_BUILD)/cdf_port/views
TOP_PLACE_VIEW_DIR ?= $(FLOW_BUILD)/cdf_port/views_5_1_grt

COMMON_TCL := flow/common/libraries.tcl flow/common/scan.tcl

ORFS = FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1) \
       PLACE_STOP=$(PLACE_STOP) PORT_VIEWS=$(abspath $(or $(2),$(PORT_VIEW_DIR))) \
       $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs \
       NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE)" \
       "VERILOG_FILES=$(abspath $(if $(filter cdf_top,$(1)),$(TOP_RTL),$(PORT_RTL)))"

# $(call input_hash,files,settings)
# The new hash takes the shell's process number in its name, so that two
# makes that check the same stage at once do not remove each other's file.
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@ changed"; fi
endef

# $(call synthesize,level)
define synthesize
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	$(call ORFS,$(1)) $(CURDIR)/$(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	mkdir -p $(FLOW_BUILD)/$(1)/reports
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $@
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/1_synth_stat.txt
endef

# $(call stage,level,script,log,partition views)
define stage
	mkdir -p $(FLOW_BUILD)/$(1)/reports
	$(call ORFS,$(1),$(4)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)
endef

# ------------------------------------------------------------------------------
# Stages after placement, for either level
# ------------------------------------------------------------------------------
# They read flow/LEVEL/backend.mk, which includes config.mk, and a hook file
# flow/LEVEL/SCRIPT_hooks.tcl where one exists.
ORFS_BACKEND = $(subst /flow/$(1)/config.mk,/flow/$(1)/backend.mk,$(call ORFS,$(1),$(2)))
BACKEND_TCL := flow/common/stage.tcl

# Files that a stage's hooks source besides the hook file itself
SOURCES_cdf_port_eco         := flow/cdf_port/cts_hooks.tcl
SOURCES_cdf_top_cts          := flow/common/scan.tcl
SOURCES_cdf_top_global_route := flow/cdf_top/vt_swaps.tcl
SOURCES_cdf_top_eco          := flow/cdf_top/global_route_hooks.tcl flow/cdf_top/vt_swaps.tcl flow/cdf_port/cts_hooks.tcl

# $(call backend_stage,level,stage,previous stage,script,inputs)
define backend_stage
$(FLOW_BUILD)/$(1)/$(2).hash: $(FLOW_BUILD)/$(1)/$(3).odb FORCE
	$$(call input_hash,$$< flow/common/$(4).tcl $(BACKEND_TCL) $(wildcard flow/$(1)/$(4)_hooks.tcl) $(SOURCES_$(1)_$(4)) flow/$(1)/backend.mk $(5),)
$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).hash
	mkdir -p $(FLOW_BUILD)/$(1)/reports
	$$(call ORFS_BACKEND,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/$(4).tcl RUN_LOG_NAME_STEM=$(2)
endef

# $(call backend_rules,level,inputs): clock tree to GDS, with a timing
# repair on the routed database (eco.tcl) before fill. The GDS is the
# flow's KLayout merge of the final DEF, which final.tcl leaves in the
# flow's results folder.
define backend_rules
$(call backend_stage,$(1),4_cts,3_place,cts,$(2))
$(call backend_stage,$(1),5_1_grt,4_cts,global_route,$(2))
$(call backend_stage,$(1),5_2_route,5_1_grt,detail_route,$(2))
$(call backend_stage,$(1),5_3_eco,5_2_route,eco,$(2))
$(call backend_stage,$(1),6_final,5_3_eco,final,$(2))
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb
	rm -f $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_*.gds
	$$(call ORFS_BACKEND,$(1)) do-gds
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.gds $$@
endef

FORCE:
.PHONY: FORCE

# ------------------------------------------------------------------------------
# Port partition
# ------------------------------------------------------------------------------
PORT     := $(FLOW_BUILD)/cdf_port
PORT_SDC := constraints/cdf_port/func.sdc constraints/cdf_port/shift.sdc

.PHONY: port-synth port-floorplan port-place port-cts port-grt port-route port-final port-views
port-synth:     $(PORT)/1_synth.v
port-floorplan: $(PORT)/2_floorplan.odb
port-place:     $(PORT)/3_place.odb
port-cts:       $(PORT)/4_cts.odb
port-grt:       $(PORT)/5_1_grt.odb
port-route:     $(PORT)/5_2_route.odb
port-final:     $(PORT)/6_final.gds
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

$(eval $(call backend_rules,cdf_port,$(PORT_SDC)))

$(PORT)/views.hash: $(PORT)/6_final.gds FORCE
	$(call input_hash,$(PORT)/6_final.odb $(PORT)/6_final.spef flow/common/views.tcl flow/common/view_derates.tcl flow/cdf_port/cts_hooks.tcl scripts/flow/abstract_pins.py $(COMMON_TCL) $(PORT_SDC),)
$(PORT)/views/cdf_port.lef: $(PORT)/views.hash
	mkdir -p $(PORT)/views
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner $(call ORFS_BACKEND,cdf_port) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done

# Early views from the global route, on which the top is laid out while the
# partition routes
PORT_EARLY := $(PORT)/views_5_1_grt
.PHONY: port-views-early
port-views-early: $(PORT_EARLY)/cdf_port.lef
$(PORT)/views_early.hash: $(PORT)/5_1_grt.odb FORCE
	$(call input_hash,$< flow/common/views.tcl flow/common/view_derates.tcl flow/cdf_port/cts_hooks.tcl scripts/flow/abstract_pins.py $(COMMON_TCL) $(PORT_SDC),)
$(PORT_EARLY)/cdf_port.lef: $(PORT)/views_early.hash
	mkdir -p $(PORT_EARLY)
	for corner in slow typical fast; do \
	    VIEW_SOURCE=5_1_grt VIEW_CORNER=$$corner $(call ORFS_BACKEND,cdf_port) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_early_$$corner; \
	done

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
TOP     := $(FLOW_BUILD)/cdf_top
TOP_SDC := constraints/cdf_top/func.sdc constraints/cdf_top/shift.sdc

.PHONY: top-synth top-floorplan top-place top-place-repair top-cts top-grt top-route top-final
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb
top-cts:       $(TOP)/4_cts.odb
top-grt:       $(TOP)/5_1_grt.odb
top-route:     $(TOP)/5_2_route.odb
top-final:     $(TOP)/6_final.gds

$(TOP)/1_synth.hash: FORCE
	$(call input_hash,$(TOP_RTL) flow/cdf_top/config.mk flow/cdf_top/synth_canonicalize.tcl,$(DONT_USE))
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(call synthesize,cdf_top)

$(TOP)/2_floorplan.hash: $(TOP)/1_synth.v $(TOP_PLACE_VIEW_DIR)/cdf_port.lef FORCE
	$(call input_hash,$(TOP)/1_synth.v $(wildcard $(TOP_PLACE_VIEW_DIR)/*) flow/cdf_top/config.mk flow/cdf_top/floorplan.tcl flow/cdf_top/pins.tcl flow/cdf_top/pdn.tcl flow/cdf_top/ram_straps.tcl flow/cdf_top/clock_mux.tcl $(COMMON_TCL) $(TOP_SDC),)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.hash
	$(call stage,cdf_top,flow/cdf_top/floorplan.tcl,2_floorplan,$(TOP_PLACE_VIEW_DIR))

$(TOP)/3_place.hash: $(TOP)/2_floorplan.odb FORCE
	$(call input_hash,$< flow/common/place.tcl flow/cdf_top/place_hooks.tcl flow/common/timing_report.tcl $(COMMON_TCL) $(TOP_SDC),$(PLACE_STOP))
$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call stage,cdf_top,flow/common/place.tcl,3_place,$(TOP_PLACE_VIEW_DIR))

# Setup repair on the placed top, as a measurement beside the flow
top-place-repair: $(TOP)/3_place.odb
	$(call stage,cdf_top,flow/cdf_top/place_repair.tcl,3_place_repair,$(TOP_PLACE_VIEW_DIR))

# From the clock tree on, the partition's views come from PORT_VIEW_DIR and
# its GDS from beside them. A snapshot of both, kept in the partition's
# folder layout, lets a new partition run restart the top only when it is
# taken over.
$(eval $(call backend_rules,cdf_top,$(TOP_SDC) $(wildcard $(PORT_VIEW_DIR)/*) flow/cdf_top/ram_straps.tcl))
$(TOP)/4_cts.hash: $(PORT_VIEW_DIR)/cdf_port.lef
$(TOP)/6_final.gds: $(wildcard $(PORT_VIEW_DIR)/../6_final.gds)

# Hand-off views of the top, one corner a session as for the partition
.PHONY: top-views views
top-views: $(TOP)/views/cdf_top.lef
views: port-views top-views

$(TOP)/views.hash: $(TOP)/6_final.gds FORCE
	$(call input_hash,$(TOP)/6_final.odb $(TOP)/6_final.spef flow/common/views.tcl flow/common/view_derates.tcl scripts/flow/abstract_pins.py $(COMMON_TCL) $(TOP_SDC) $(wildcard $(PORT_VIEW_DIR)/*),)
$(TOP)/views/cdf_top.lef: $(TOP)/views.hash
	mkdir -p $(TOP)/views
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner $(call ORFS_BACKEND,cdf_top) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	done

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------
# The small pictures in runs/ are drawn from each level's final DEF.
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
               asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

.PHONY: pictures
pictures: runs/cdf_port_routed.png runs/cdf_top_routed.png

runs/cdf_port_routed.png: $(PORT)/6_final.odb
	$(PYTHON_EXE) scripts/flow/layout_picture.py $(PORT)/orfs/results/asap7/cdf_port/base/6_final.def $@ $(PICTURE_LEFS)

runs/cdf_top_routed.png: $(TOP)/6_final.odb
	$(PYTHON_EXE) scripts/flow/layout_picture.py $(TOP)/orfs/results/asap7/cdf_top/base/6_final.def $@ $(PICTURE_LEFS) \
	    $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeregfile_128x64.lef) $(PORT_VIEW_DIR)/cdf_port.lef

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

# Four-state reset run of both synthesized netlists in Icarus, with every
# unknown register outside the payload list judged again over its D cone;
# the self-test plants a held egr_ready, a real unknown in a sequencer flag
# and a cone bound too small to decide, and must see each fail
FOURSTATE_TOP   ?= $(TOP)/1_synth.v
FOURSTATE_PORT  ?= $(PORT)/1_synth.v
FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_ENV    = FOURSTATE_TOP=$(FOURSTATE_TOP) FOURSTATE_PORT=$(FOURSTATE_PORT) FOURSTATE_BUILD=$(FOURSTATE_BUILD)

.PHONY: fourstate fourstate-selftest
fourstate:
	$(FOURSTATE_ENV) scripts/sim/fourstate.sh

fourstate-selftest:
	$(FOURSTATE_ENV) scripts/sim/fourstate.sh --selftest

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

# ==============================================================================
# Sign-off
# ==============================================================================
# The project's own checks of what the signoff command does not measure. Each
# target runs one script on the final databases unless pointed elsewhere, and
# without extracted SPEF each level's placement parasitics are used.
CHK_BUILD         ?= build/chk
CHK_THREADS       ?= 3
CHK_PORT_ODB      ?= $(PORT)/6_final.odb
CHK_TOP_ODB       ?= $(TOP)/6_final.odb
CHK_PORT_NETLIST  ?=
CHK_TOP_NETLIST   ?=
CHK_PORT_SPEF_DIR ?=
CHK_TOP_SPEF_DIR  ?=

CHK_LEVELS = --port-odb $(CHK_PORT_ODB) --top-odb $(CHK_TOP_ODB) --out $(CHK_BUILD)
CHK_FLAT   = $(CHK_LEVELS) --port-views $(PORT_VIEW_DIR) --jobs $(CHK_THREADS) \
             $(if $(CHK_PORT_NETLIST),--port-netlist $(CHK_PORT_NETLIST)) \
             $(if $(CHK_TOP_NETLIST),--top-netlist $(CHK_TOP_NETLIST)) \
             $(if $(CHK_PORT_SPEF_DIR),--port-spef-dir $(CHK_PORT_SPEF_DIR)) \
             $(if $(CHK_TOP_SPEF_DIR),--top-spef-dir $(CHK_TOP_SPEF_DIR))

SIGNOFF_CHECKS := flat-timing clock-tree gray-bus slvt-share floorplan-final clock-slew scan-shift
SIGNOFF_BUILDS ?= port-final port-views top-final top-views
SIGNOFF_OUT    := build/signoff

.PHONY: signoff signoff-selftest $(SIGNOFF_CHECKS)
flat-timing:
	scripts/signoff/flat.py timing $(CHK_FLAT)
clock-tree:
	scripts/signoff/flat.py clocks $(CHK_FLAT)
gray-bus:
	scripts/signoff/flat.py gray $(CHK_FLAT)
clock-slew:
	scripts/signoff/flat.py slew $(CHK_FLAT)
slvt-share:
	scripts/signoff/slvt_share.py $(CHK_LEVELS)
floorplan-final:
	scripts/signoff/floorplan.py $(CHK_LEVELS)
scan-shift:
	scripts/signoff/scan_shift.py $(CHK_LEVELS) --port-views $(PORT_VIEW_DIR) --threads $(CHK_THREADS)

# Rebuilds every level, runs the signoff command on each and then every
# check above and the power estimate on the final layouts. The flat checks
# read the netlists and SPEF that the signoff runs extract.
signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILDS)
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/summary.txt
	scripts/signoff/step.sh signoff_cdf_port $(SIGNOFF_OUT)/summary.txt signoff run signoff/cdf_port.toml
	scripts/signoff/step.sh signoff_cdf_top $(SIGNOFF_OUT)/summary.txt signoff run signoff/cdf_top.toml
	for check in $(SIGNOFF_CHECKS); do \
	    scripts/signoff/step.sh $$check $(SIGNOFF_OUT)/summary.txt \
	        $(MAKE) --no-print-directory $$check \
	        CHK_PORT_NETLIST=$(SIGNOFF_OUT)/cdf_port/layout/final.v CHK_TOP_NETLIST=$(SIGNOFF_OUT)/cdf_top/layout/final.v \
	        CHK_PORT_SPEF_DIR=$(SIGNOFF_OUT)/cdf_port/parasitics CHK_TOP_SPEF_DIR=$(SIGNOFF_OUT)/cdf_top/parasitics; \
	done
	scripts/signoff/step.sh power $(SIGNOFF_OUT)/summary.txt \
	    $(MAKE) --no-print-directory power POWER_PORT_ODB=$(PORT)/6_final.odb POWER_TOP_ODB=$(TOP)/6_final.odb
	@echo "Summary in $(SIGNOFF_OUT)/summary.txt:"
	@cat $(SIGNOFF_OUT)/summary.txt
	! grep -q '^FAIL' $(SIGNOFF_OUT)/summary.txt

# The floorplan case puts a wire above M6 into a copy of the placed partition.
CHK_SELFTEST_ODB ?= $(PORT)/3_place.odb
signoff-selftest:
	scripts/signoff/selftest.py --port-odb $(CHK_SELFTEST_ODB) --out $(CHK_BUILD)/selftest
