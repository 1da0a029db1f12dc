# Implementation flow: synthesis, floorplan and placement per level

THREADS ?= 8
LEVELS  := port_group middle_stage xbar
BUILD   := build
PYTHON  ?= python3

include tools/tools.mk

export FLOW_HOME

# RTL from the design's file list; a file not yet written is taken from build/stubs
DESIGN_JSON := designs/xbar.json
RTL_LISTED  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_FILES   := $(foreach f,$(RTL_LISTED),$(if $(wildcard $(f)),$(f),$(wildcard $(BUILD)/stubs/$(notdir $(f)))))

# Constraints of a level, or the stand-in while they are missing
sdc_of = $(if $(wildcard constraints/$(1)_func.sdc),constraints/$(1)_func.sdc,$(BUILD)/$(1)/interim_func.sdc)

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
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
place: $(addprefix place-,port_group middle_stage)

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

$(BUILD)/$(1)/stamps/floorplan: FORCE $(BUILD)/$(1)/synth.v
	$$(call stamp,$(BUILD)/$(1)/synth.v $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call flow_of,$(1)) tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log) > /dev/null

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb

$(BUILD)/$(1)/stamps/place: FORCE $(BUILD)/$(1)/1_floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/1_floorplan.odb $(call sdc_of,$(1)) $(wildcard constraints/*.tcl) $(call flow_of,$(1)) tools/tools.mk,$(THREADS))

$(BUILD)/$(1)/2_place.odb: $(BUILD)/$(1)/stamps/place
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(1)) \
	  $$(call run_pnr,flow/$(1)/place.tcl,$(BUILD)/$(1)/logs/2_place.log) > /dev/null
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) \
	  $$(call run_view,flow/common/picture.tcl,$(BUILD)/$(1)/logs/2_place_picture.log) > /dev/null

place-$(1): $(BUILD)/$(1)/2_place.odb

check-floorplan-$(1): $(BUILD)/$(1)/2_place.odb
	LEVEL=$(1) DEF_FILE=$(BUILD)/$(1)/2_place.def \
	  $$(call run_pnr,tests/floorplan_check.tcl,$(BUILD)/$(1)/logs/check_floorplan.log)

# The check must fail on a copy placed off the origin rule
check-floorplan-bad-$(1): $(BUILD)/$(1)/2_place.odb
	! LEVEL=$(1) DEF_FILE=$(BUILD)/$(1)/2_place.def CASE=tests/cases/offset_copy.tcl \
	  $$(call run_pnr,tests/floorplan_check.tcl,$(BUILD)/$(1)/logs/check_floorplan_bad.log) > /dev/null
	grep -q 'off the top.s M[45] tracks' $(BUILD)/$(1)/logs/check_floorplan_bad.log
	@echo "check-floorplan-bad-$(1): the check failed on the offset copy, as it should"

early-$(1): $(BUILD)/$(1)/2_place.odb
	test -f signoff/$(1).toml
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/2_place.def --out $(BUILD)/signoff/$(1).early
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top is synthesized and not yet laid out
floorplan-xbar place-xbar:
	@echo "the top's layout stage is not written yet" ; exit 1

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(BUILD)/signoff
