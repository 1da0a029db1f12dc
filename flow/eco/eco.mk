# Metal-only ECO of a partition's released database, and the trial ECO in port_group

ECO_LEVEL    := port_group
ECO_NAME     := trial
ECO_START    := $(BUILD)/$(ECO_LEVEL)
ECO_DIR      := $(BUILD)/$(ECO_LEVEL)_$(ECO_NAME)
ECO_PATCHES  := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/bench.patch
ECO_REACH_UM := 25
# Hold margin of the spare repair: the released ECO stage's, which flat timing takes
ECO_HOLD_MARGIN_PS := 5

# Slow-corner cell views for the netlist comparison, as synthesis reads them
ECO_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach vt,L R SL,$(addprefix $(ECO_NLDM)/asap7sc7p5t_,AO_$(vt)VT_SS_nldm_211120.lib.gz \
              INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
              SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)) \
            $(ECO_NLDM)/fakeram_256x128.lib
ECO_MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# Sources of an ECO: the released RTL, testbench and model with the patches applied to a copy
# $(call eco_sources,DIR,PATCHES)
eco_sources = rm -rf $(1)/src && mkdir -p $(1)/src $(1)/reports $(1)/logs && cp -r rtl tb model $(1)/src/ && \
	for patch in $(2) ; do patch -s -p1 -d $(1)/src < $$patch || exit 1 ; done
eco_rtl = $(addprefix $(1)/src/,$(RTL_LISTED))

# Synthesis with the level's script and settings, the release's slack by net, then the patch onto
# the released netlist: $(call eco_patch,DIR)
eco_patch = $(call run_synth,$(ECO_LEVEL),$(1),$(call sdc_of,$(ECO_LEVEL)),$(call eco_rtl,$(1))) \
	  > $(1)/logs/synth.log 2>&1 && \
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(1) START_DIR=$(ECO_START) SLACK_FILE=$(1)/released_slack.txt \
	  SDC_FILE=$(call sdc_of,$(ECO_LEVEL)) $(call run_pnr,flow/eco/slack.tcl,$(1)/logs/slack.log) > /dev/null && \
	cd flow/eco && $(PYTHON) patch.py --released $(CURDIR)/$(ECO_START)/final.v --def $(CURDIR)/$(ECO_START)/final.def \
	  --new $(CURDIR)/$(1)/synth.v $(addprefix --liberty ,$(ECO_LIBS)) --lef $(ECO_MACRO_LEF) \
	  --hold scan_en=0 --skip-port 'scan_out*' --reach $(ECO_REACH_UM) --prefix $(ECO_NAME) \
	  --slack $(CURDIR)/$(1)/released_slack.txt \
	  --out $(CURDIR)/$(1)/patch.tcl --report $(CURDIR)/$(1)/reports/patch.rpt

.PHONY: eco-$(ECO_NAME) eco-$(ECO_NAME)-bad signoff-$(ECO_NAME) check-scan-$(ECO_NAME) flat-timing-$(ECO_NAME)

$(ECO_DIR)/stamps/eco: FORCE $(ECO_START)/5_eco.odb
	$(call stamp,$(ECO_PATCHES) $(ECO_START)/5_eco.odb $(ECO_START)/final.v $(RTL_FILES) tb/xbar_tb.sv model/xbar_model.sv \
	  designs/$(ECO_LEVEL).json $(call sdc_of,$(ECO_LEVEL)) $(SYNTH_SCRIPT) $(wildcard flow/eco/*.py flow/eco/*.tcl) \
	  flow/$(ECO_LEVEL)/setup.tcl flow/common/platform.tcl tools/tools.mk,$(ECO_REACH_UM) $(ECO_HOLD_MARGIN_PS))

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/stamps/eco
	$(call eco_sources,$(ECO_DIR),$(ECO_PATCHES))
	$(PYTHON) flow/eco/design_json.py designs/$(ECO_LEVEL).json $(ECO_DIR)/src $(ECO_DIR)/$(ECO_LEVEL)_$(ECO_NAME).json
	$(call eco_patch,$(ECO_DIR))
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_DIR) START_DIR=$(ECO_START) PATCH_FILE=$(ECO_DIR)/patch.tcl \
	  ECO_REACH_UM=$(ECO_REACH_UM) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$(ECO_LEVEL)) \
	  $(call run_pnr,flow/eco/apply.tcl,$(ECO_DIR)/logs/eco.log) > /dev/null || \
	  { grep -h 'eco stopped' $(ECO_DIR)/logs/eco.log ; exit 1 ; }
	$(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(ECO_DIR)/final.def \
	  -rd gds_file=$(ECO_DIR)/final.gds -rd top=$(ECO_LEVEL) > $(ECO_DIR)/logs/gds.log 2>&1
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_DIR) STAGE=final \
	  $(call run_view,$(call picture_of,$(ECO_LEVEL)),$(ECO_DIR)/logs/picture.log) > /dev/null
	cat $(ECO_DIR)/reports/eco_$(ECO_NAME)_summary.rpt

eco-$(ECO_NAME): $(ECO_DIR)/5_eco.odb

# The stage must stop on a patch that the spares near it cannot carry: clearing the read data
# while rd_valid is low changes 1,024 registers' next states.
ECO_BAD_DIR := $(BUILD)/$(ECO_LEVEL)_eco_bad

eco-$(ECO_NAME)-bad: $(ECO_START)/5_eco.odb
	$(call eco_sources,$(ECO_BAD_DIR),tests/cases/eco_wide_read.patch)
	! { $(call eco_patch,$(ECO_BAD_DIR)) ; } > $(ECO_BAD_DIR)/logs/patch.log 2>&1
	cat $(ECO_BAD_DIR)/logs/patch.log
	grep -q '^eco stopped: no free spares within $(ECO_REACH_UM) um' $(ECO_BAD_DIR)/logs/patch.log
	@echo "eco-$(ECO_NAME)-bad: the stage stopped on the wide patch, as it should"

signoff-$(ECO_NAME): $(ECO_DIR)/5_eco.odb
	signoff run signoff/$(ECO_LEVEL)_$(ECO_NAME).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(ECO_LEVEL)_$(ECO_NAME)

# Scan shift through every chain of the patched netlist
check-scan-$(ECO_NAME): $(ECO_DIR)/5_eco.odb
	@mkdir -p $(BUILD)/scan_shift/$(ECO_LEVEL)_$(ECO_NAME)
	@DB_FILE=$(ECO_DIR)/5_eco.odb NETLIST=$(BUILD)/scan_shift/$(ECO_LEVEL)_$(ECO_NAME)/netlist.v \
	  $(call run_pnr,tests/scan_shift/write_netlist.tcl,$(BUILD)/scan_shift/$(ECO_LEVEL)_$(ECO_NAME)/netlist.log) > /dev/null
	@sh tests/scan_shift/cell_models.sh $(SIM_MODELS) > /dev/null
	@$(call scan_shift,$(ECO_LEVEL),$(BUILD)/scan_shift/$(ECO_LEVEL)_$(ECO_NAME))
	@echo "check-scan-$(ECO_NAME): every chain shifts"

# Flat timing across both levels with the patched port group in all four copies, at SS and FF in
# both modes; the top and the middle stage stay as released
flat-timing-$(ECO_NAME): $(ECO_DIR)/5_eco.odb $(XBAR_DIR)/5_eco.odb
	$(MAKE) --no-print-directory flat-timing FLAT_GROUP=$(ECO_DIR) FLAT_DIR=$(BUILD)/flat_timing_$(ECO_NAME)
