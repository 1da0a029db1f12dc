# Implementation flow: synthesis, floorplan and placement per level

THREADS ?= 8
LEVELS  := port_group middle_stage xbar
BUILD   := build
PYTHON  ?= python3

include tools/tools.mk
include tools/sim.mk tools/checks.mk
include tools/equiv.mk
.DEFAULT_GOAL := all

# Every tool that the flow and the checks call
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(VIEW_TOOL) signoff verilator ; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" ; exit 1 ; } ; done

export FLOW_HOME

# RTL from the design's file list; a file not yet written is taken from build/stubs
DESIGN_JSON := designs/xbar.json
RTL_LISTED  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_FILES   := $(foreach f,$(RTL_LISTED),$(if $(wildcard $(f)),$(f),$(wildcard $(BUILD)/stubs/$(notdir $(f)))))

# Constraints of a level, or the stand-in while they are missing
sdc_of = $(if $(wildcard constraints/$(1)_func.sdc),constraints/$(1)_func.sdc,$(BUILD)/$(1)/interim_func.sdc)

# The views' and the extraction's scripts are left out: they serve only the stages after routing.
# The spare groups' picture serves no stage, the clock gates' script only the tree's, and the
# ECO stages' own procedures only those stages.
FLOW_COMMON := $(sort $(filter-out flow/common/abstract.tcl flow/common/extract.tcl flow/common/spares_picture.tcl flow/common/gates.tcl flow/common/recover.tcl flow/common/eco_procs.tcl,$(wildcard flow/common/*.tcl)))
flow_of     = $(FLOW_COMMON) $(sort $(wildcard flow/$(1)/*.tcl)) $(sort $(wildcard $(PNR_HOOK_DIR)/*.tcl))

# Content stamps: a stamp file changes only when the hash of its inputs does, so
# a work tree laid anew with fresh dates redoes nothing.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) ; echo '$(2)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; else mv $@.new $@ ; echo "stamp changed: $@" ; fi
endef

.PHONY: all synth place clean FORCE
all: place

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# Partition abstracts, which the top reads as macros: a LEF and a Liberty view a corner, written
# from the routed database, so that they carry the clock tree's latency
PARTITIONS  := port_group middle_stage
VIEW_CORNERS := slow typical fast
VIEW_SOURCE := final
views_of    = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

# What a level's layout reads besides its netlist: the top reads the partitions' views
layout_inputs_of = $(if $(filter xbar,$(1)),$(foreach partition,$(PARTITIONS),$(call views_of,$(partition))))
picture_of       = $(firstword $(wildcard flow/$(1)/picture.tcl) flow/common/picture.tcl)
bad_case_of      = $(if $(filter xbar,$(1)),tests/cases/moved_group.tcl,tests/cases/offset_copy.tcl)

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-floorplan-$(1) check-floorplan-bad-$(1) early-$(1)

$(BUILD)/$(1)/interim_func.sdc: flow/common/interim_sdc.tcl
	@mkdir -p $$(@D)
	tclsh $$< $(1) $$@

$(BUILD)/$(1)/stamps/synth: FORCE $(call sdc_of,$(1))
	$$(call stamp,$(RTL_FILES) $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(SYNTH_SCRIPT) tools/tools.mk,$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	rm -rf $(BUILD)/$(1)/stages
	$$(call run_synth,$(1),$(BUILD)/$(1),$(call sdc_of,$(1)),$(RTL_FILES)) > $(BUILD)/$(1)/logs/synth.log 2>&1

synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/stamps/floorplan: FORCE $(BUILD)/$(1)/synth.v $(call layout_inputs_of,$(1))
	$$(call stamp,$(BUILD)/$(1)/synth.v $(call layout_inputs_of,$(1)) $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call flow_of,$(1)) tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log) > /dev/null

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb

$(BUILD)/$(1)/stamps/place: FORCE $(BUILD)/$(1)/1_floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/1_floorplan.odb $(call layout_inputs_of,$(1)) $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call flow_of,$(1)) tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/stamps/place
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/place.tcl,$(BUILD)/$(1)/logs/2_place.log) > /dev/null
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=2_place \
	  $$(call run_view,$(call picture_of,$(1)),$(BUILD)/$(1)/logs/2_place_picture.log) > /dev/null

place-$(1): $(BUILD)/$(1)/2_place.odb

check-floorplan-$(1): $(BUILD)/$(1)/2_place.odb
	LEVEL=$(1) DEF_FILE=$(BUILD)/$(1)/2_place.def \
	  $$(call run_pnr,tests/floorplan_check.tcl,$(BUILD)/$(1)/logs/check_floorplan.log)

# The check must fail on a copy placed off the origin rule
check-floorplan-bad-$(1): $(BUILD)/$(1)/2_place.odb
	! LEVEL=$(1) DEF_FILE=$(BUILD)/$(1)/2_place.def CASE=$(call bad_case_of,$(1)) \
	  $$(call run_pnr,tests/floorplan_check.tcl,$(BUILD)/$(1)/logs/check_floorplan_bad.log) > /dev/null
	grep -q 'off the top.s M[45] tracks' $(BUILD)/$(1)/logs/check_floorplan_bad.log
	@echo "check-floorplan-bad-$(1): the check failed on the offset copy, as it should"

early-$(1): $(BUILD)/$(1)/2_place.odb
	test -f signoff/$(1).toml
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/2_place.def --out $(BUILD)/signoff/$(1).early
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Views of a partition, one session a corner; the slow session also writes the LEF
define view_rules
.PHONY: views-$(1)

$(BUILD)/$(1)/stamps/views: FORCE $(BUILD)/$(1)/$(VIEW_SOURCE).odb
	$$(call stamp,$(BUILD)/$(1)/$(VIEW_SOURCE).odb $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(VIEW_SOURCE)_$(corner).spef) $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) flow/common/abstract.tcl tools/tools.mk,$(VIEW_CORNERS))

$(call views_of,$(1)) &: $(BUILD)/$(1)/stamps/views
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	for corner in $(VIEW_CORNERS) ; do \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$$$$corner DB_FILE=$(BUILD)/$(1)/$(VIEW_SOURCE).odb SDC_FILE=$(call sdc_of,$(1)) \
	    $$(call run_pnr,flow/common/abstract.tcl,$(BUILD)/$(1)/logs/views_$$$$corner.log) > /dev/null || exit 1 ; \
	done

views-$(1): $(call views_of,$(1))
endef

$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

# The top's floorplan is drawn with its pins and grid
floorplan-xbar: $(BUILD)/xbar/reports/floorplan.png

$(BUILD)/xbar/reports/floorplan.png: $(BUILD)/xbar/1_floorplan.odb
	LEVEL=xbar BUILD_DIR=$(BUILD)/xbar STAGE=1_floorplan \
	  $(call run_view,flow/xbar/picture.tcl,$(BUILD)/xbar/logs/1_floorplan_picture.log) > /dev/null

# Spare groups ringed on a level's final layout, or on the stage that SPARE_PICTURE_STAGE names
SPARE_PICTURE_STAGE ?= final

spares-picture-%:
	@test -n "$(filter $*,$(LEVELS))" || { echo "no level $*" ; exit 1 ; }
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=$(SPARE_PICTURE_STAGE) \
	  $(call run_view,flow/common/spares_picture.tcl,$(BUILD)/$*/logs/spares_picture.log) > /dev/null
	@grep -h '^spares picture' $(BUILD)/$*/logs/spares_picture.log

# The README's picture of the routed slice: the top's final picture at half its size
.PHONY: readme-picture
readme-picture: $(BUILD)/xbar/5_eco.odb
	convert $(BUILD)/xbar/reports/final.png -resize 50% runs/img/xbar_routed_small.png

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(BUILD)/signoff

# Clock tree, routing and the final files of the partitions
# Each stage reads the database of the one before it and stamps only its own scripts, so a
# change reruns the stages from that one on. Clock arrivals are measured one corner a session.
BACKEND_CORNERS := slow fast
KLAYOUT         := klayout
stage_flow_of    = flow/common/platform.tcl flow/common/stage.tcl flow/common/extract.tcl flow/common/$(2).tcl \
                   flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(wildcard $(PNR_HOOK_DIR)/$(2).tcl) \
                   $(if $(filter eco,$(2)),flow/common/eco_procs.tcl)

# Clock reports of a stage: $(call clock_reports,LEVEL,STAGE,DATABASE,ENVIRONMENT)
clock_reports = for corner in $(BACKEND_CORNERS) ; do \
	  LEVEL=$(1) DB_FILE=$(3) CORNER=$$corner REPORT=$(BUILD)/$(1)/reports/$(2)_clock_$$corner.rpt $(4) \
	    $(call run_pnr,flow/common/clock_report.tcl,$(BUILD)/$(1)/logs/$(2)_clock_$$corner.log) > /dev/null || exit 1 ; \
	done

define backend_rules
.PHONY: cts-$(1) route-$(1) recover-$(1) finish-$(1) eco-$(1)

$(BUILD)/$(1)/stamps/cts: FORCE $(BUILD)/$(1)/2_place.odb
	$$(call stamp,$(BUILD)/$(1)/2_place.odb $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call stage_flow_of,$(1),cts) flow/common/gates.tcl flow/common/clock_report.tcl tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/3_cts.odb: $(BUILD)/$(1)/stamps/cts
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/cts.tcl,$(BUILD)/$(1)/logs/3_cts.log) > /dev/null
	$$(call clock_reports,$(1),cts,$(BUILD)/$(1)/3_cts.odb)

cts-$(1): $(BUILD)/$(1)/3_cts.odb

$(BUILD)/$(1)/stamps/route: FORCE $(BUILD)/$(1)/3_cts.odb
	$$(call stamp,$(BUILD)/$(1)/3_cts.odb $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call stage_flow_of,$(1),route) flow/common/clock_report.tcl tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/4_route.odb: $(BUILD)/$(1)/stamps/route
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/route.tcl,$(BUILD)/$(1)/logs/4_route.log) > /dev/null
	$$(call clock_reports,$(1),route,$(BUILD)/$(1)/4_route.odb,SPEF_FILE=$(BUILD)/$(1)/4_route.spef)

route-$(1): $(BUILD)/$(1)/4_route.odb

# Threshold recovery on the routed database, where the extracted wires leave a path 50 ps
$(BUILD)/$(1)/stamps/recover: FORCE $(BUILD)/$(1)/4_route.odb
	$$(call stamp,$(BUILD)/$(1)/4_route.odb $(BUILD)/$(1)/4_route.spef $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call stage_flow_of,$(1),recover) tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/4_recover.odb: $(BUILD)/$(1)/stamps/recover
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/recover.tcl,$(BUILD)/$(1)/logs/4_recover.log) > /dev/null

recover-$(1): $(BUILD)/$(1)/4_recover.odb

$(BUILD)/$(1)/stamps/finish: FORCE $(BUILD)/$(1)/4_recover.odb
	$$(call stamp,$(BUILD)/$(1)/4_recover.odb $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call stage_flow_of,$(1),finish) flow/common/gds_merge.py flow/common/picture.tcl tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/stamps/finish
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/finish.tcl,$(BUILD)/$(1)/logs/5_finish.log) > /dev/null
	$(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(BUILD)/$(1)/final.def \
	  -rd gds_file=$(BUILD)/$(1)/final.gds -rd top=$(1) > $(BUILD)/$(1)/logs/5_gds.log 2>&1
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=final \
	  $$(call run_view,$(call picture_of,$(1)),$(BUILD)/$(1)/logs/5_picture.log) > /dev/null

finish-$(1): $(BUILD)/$(1)/final.gds

# ECO on the routed database, which writes the finish stage's files again. It reads the routed
# database, not final.odb, and stamps the finish stage's stamp, so that it follows every rerun of
# finish. The views are written after it.
$(BUILD)/$(1)/stamps/eco: FORCE $(BUILD)/$(1)/final.gds
	$$(call stamp,$(BUILD)/$(1)/4_recover.odb $(BUILD)/$(1)/4_recover.spef $(BUILD)/$(1)/stamps/finish $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call stage_flow_of,$(1),eco) flow/common/gds_merge.py flow/common/picture.tcl tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/stamps/eco
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/eco.tcl,$(BUILD)/$(1)/logs/6_eco.log) > /dev/null
	$(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(BUILD)/$(1)/final.def \
	  -rd gds_file=$(BUILD)/$(1)/final.gds -rd top=$(1) > $(BUILD)/$(1)/logs/6_gds.log 2>&1
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=final \
	  $$(call run_view,$(call picture_of,$(1)),$(BUILD)/$(1)/logs/6_picture.log) > /dev/null

eco-$(1): $(BUILD)/$(1)/5_eco.odb

$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/5_eco.odb
endef

$(foreach partition,$(PARTITIONS),$(eval $(call backend_rules,$(partition))))

include flow/xbar/backend.mk
include flow/xbar/spare_reach.mk
include flow/handoff/handoff.mk
include flow/eco/eco.mk
include flow/power/power.mk
include flow/common/gate_estimate.mk
include flow/common/recover.mk

# Whole sign-off
# Every level from its sources to GDS, the partitions' views from their routed databases, the
# top on them, then the sign-off command at every level and the project's own checks. Each
# step runs even when an earlier verdict fails, so one pass shows every open item.
SIGNOFF_THREADS ?= 4
.PHONY: signoff
signoff:
	$(MAKE) finish-port_group finish-middle_stage
	$(MAKE) views-port_group views-middle_stage
	$(MAKE) eco-xbar
	@status=0 ; \
	for level in port_group middle_stage xbar ; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$level || status=1 ; \
	done ; \
	for target in check-scan-port_group check-scan-middle_stage check-scan-xbar check-xstate \
	    check-targets-port_group check-targets-middle_stage check-targets-xbar flat-timing \
	    equiv-rtl-port_group equiv-rtl-middle_stage equiv-rtl-xbar equiv-rtl-bad equiv-rtl-gate-reset \
	    check-spares-port_group check-spares-middle_stage check-spares-xbar \
	    check-pins-port_group check-pins-middle_stage check-pins-xbar check-pins-bad check-feed-points check-feed-points-bad \
	    near-endpoints-port_group near-endpoints-middle_stage near-endpoints-xbar \
	    eco-trial signoff-trial check-scan-trial flat-timing-trial eco-trial-bad \
	    eco-trial_flop signoff-trial_flop check-scan-trial_flop flat-timing-trial_flop eco-trial_flop-bad \
	    spare-reach spare-reach-bad eco-trial_port signoff-trial_port check-scan-trial_port flat-timing-trial_port \
	    check-xstate-trial_port eco-trial_port-bad eco-status_out eco-status_out-bad ; do \
	  $(MAKE) $$target SCAN_STAGE=final TARGET_STAGE=final SPARE_STAGE=final || { echo "failed: $$target" ; status=1 ; } ; \
	done ; \
	exit $$status
