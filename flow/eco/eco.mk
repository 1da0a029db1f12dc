# Metal-only ECO of a partition's released database, and the trial ECO in port_group

ECO_LEVEL    := port_group
ECO_START    := $(BUILD)/$(ECO_LEVEL)
ECO_REACH_UM := 25
# Wire that a spare may drive for each unit of drive, as the half-perimeter around it and the
# points that it serves. A unit is a regular-Vt x1 cell; x2 counts 2 and low Vt doubles it. At SS
# the trials' regular-Vt x1 spares gave 3.5 to 4.4 ps of slew a um (0.36 ns on 82 um against the
# limit of 0.32), and low-Vt x2 ones 1.0 to 1.4 ps a um. It bounds the repeaters and the spare
# flops that carry new registers.
ECO_DRIVE_SPAN_UM := 50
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

# Synthesis with the level's script and settings, the release's slack and slew by net, then the patch onto
# the released netlist: $(call eco_patch,DIR,NAME)
eco_patch = $(call run_synth,$(ECO_LEVEL),$(1),$(call sdc_of,$(ECO_LEVEL)),$(call eco_rtl,$(1))) \
	  > $(1)/logs/synth.log 2>&1 && \
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(1) START_DIR=$(ECO_START) SLACK_FILE=$(1)/released_slack.txt \
	  SDC_FILE=$(call sdc_of,$(ECO_LEVEL)) $(call run_pnr,flow/eco/slack.tcl,$(1)/logs/slack.log) > /dev/null && \
	cd flow/eco && $(PYTHON) patch.py --released $(abspath $(ECO_START)/final.v) --def $(abspath $(ECO_START)/final.def) \
	  --new $(abspath $(1)/synth.v) $(addprefix --liberty ,$(ECO_LIBS)) --lef $(ECO_MACRO_LEF) \
	  --hold scan_en=0 --skip-port 'scan_out*' --reach $(ECO_REACH_UM) --drive-span $(ECO_DRIVE_SPAN_UM) --prefix $(2) \
	  --slack $(abspath $(1)/released_slack.txt) \
	  --out $(abspath $(1)/patch.tcl) --report $(abspath $(1)/reports/patch.rpt)

# Trials: the first changes an SRAM input pin's logic and register next states on spare gates,
# the second adds a register on each bank channel, which spare flops carry
ECO_NAMES := trial trial_flop

# The stage on a patch set: $(call eco_stage,NAME,PATCHES)
define eco_stage
.PHONY: eco-$(1)

$(BUILD)/$(ECO_LEVEL)_$(1)/stamps/eco: FORCE $(ECO_START)/5_eco.odb
	$$(call stamp,$(2) $(ECO_START)/5_eco.odb $(ECO_START)/final.v $(RTL_FILES) tb/xbar_tb.sv model/xbar_model.sv \
	  designs/$(ECO_LEVEL).json $(call sdc_of,$(ECO_LEVEL)) $(SYNTH_SCRIPT) $(wildcard flow/eco/*.py flow/eco/*.tcl) \
	  flow/$(ECO_LEVEL)/setup.tcl flow/common/platform.tcl tools/tools.mk,$(ECO_REACH_UM) $(ECO_DRIVE_SPAN_UM) $(ECO_HOLD_MARGIN_PS))

$(BUILD)/$(ECO_LEVEL)_$(1)/5_eco.odb: $(BUILD)/$(ECO_LEVEL)_$(1)/stamps/eco
	$$(call eco_sources,$(BUILD)/$(ECO_LEVEL)_$(1),$(2))
	$(PYTHON) flow/eco/design_json.py designs/$(ECO_LEVEL).json $(BUILD)/$(ECO_LEVEL)_$(1)/src \
	  $(BUILD)/$(ECO_LEVEL)_$(1)/$(ECO_LEVEL)_$(1).json
	$$(call eco_patch,$(BUILD)/$(ECO_LEVEL)_$(1),$(1))
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(BUILD)/$(ECO_LEVEL)_$(1) START_DIR=$(ECO_START) PATCH_FILE=$(BUILD)/$(ECO_LEVEL)_$(1)/patch.tcl \
	  ECO_NAME=$(1) ECO_REACH_UM=$(ECO_REACH_UM) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) PNR_HOOK_DIR=$(PNR_HOOK_DIR) \
	  SDC_FILE=$(call sdc_of,$(ECO_LEVEL)) \
	  $$(call run_pnr,flow/eco/apply.tcl,$(BUILD)/$(ECO_LEVEL)_$(1)/logs/eco.log) > /dev/null || \
	  { grep -h 'eco stopped' $(BUILD)/$(ECO_LEVEL)_$(1)/logs/eco.log ; exit 1 ; }
	$(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(BUILD)/$(ECO_LEVEL)_$(1)/final.def \
	  -rd gds_file=$(BUILD)/$(ECO_LEVEL)_$(1)/final.gds -rd top=$(ECO_LEVEL) > $(BUILD)/$(ECO_LEVEL)_$(1)/logs/gds.log 2>&1
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(BUILD)/$(ECO_LEVEL)_$(1) STAGE=final \
	  $$(call run_view,$(call picture_of,$(ECO_LEVEL)),$(BUILD)/$(ECO_LEVEL)_$(1)/logs/picture.log) > /dev/null
	sed -n 's/^spare \([^ ]*\) .*/\1/p; s/^hold_buffer \([^ ]*\) .*/\1/p' $(BUILD)/$(ECO_LEVEL)_$(1)/reports/patch.rpt \
	  $(BUILD)/$(ECO_LEVEL)_$(1)/reports/eco_$(1)_summary.rpt > $(BUILD)/$(ECO_LEVEL)_$(1)/reports/spares_used.txt
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(BUILD)/$(ECO_LEVEL)_$(1) STAGE=final USED_CELLS=$(BUILD)/$(ECO_LEVEL)_$(1)/reports/spares_used.txt \
	  $$(call run_view,flow/common/spares_picture.tcl,$(BUILD)/$(ECO_LEVEL)_$(1)/logs/spares_picture.log) > /dev/null
	cat $(BUILD)/$(ECO_LEVEL)_$(1)/reports/eco_$(1)_summary.rpt

eco-$(1): $(BUILD)/$(ECO_LEVEL)_$(1)/5_eco.odb
endef

# An ECO's sign-off, scan and flat timing: $(call eco_rules,NAME)
define eco_rules
.PHONY: signoff-$(1) check-scan-$(1) flat-timing-$(1)

signoff-$(1): $(BUILD)/$(ECO_LEVEL)_$(1)/5_eco.odb
	signoff run signoff/$(ECO_LEVEL)_$(1).toml -j $$(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(ECO_LEVEL)_$(1)

# Scan shift through every chain of the patched netlist
check-scan-$(1): $(BUILD)/$(ECO_LEVEL)_$(1)/5_eco.odb
	@mkdir -p $(BUILD)/scan_shift/$(ECO_LEVEL)_$(1)
	@DB_FILE=$(BUILD)/$(ECO_LEVEL)_$(1)/5_eco.odb NETLIST=$(BUILD)/scan_shift/$(ECO_LEVEL)_$(1)/netlist.v \
	  $$(call run_pnr,tests/scan_shift/write_netlist.tcl,$(BUILD)/scan_shift/$(ECO_LEVEL)_$(1)/netlist.log) > /dev/null
	@sh tests/scan_shift/cell_models.sh $(SIM_MODELS) > /dev/null
	@$$(call scan_shift,$(ECO_LEVEL),$(BUILD)/scan_shift/$(ECO_LEVEL)_$(1))
	@echo "check-scan-$(1): every chain shifts"

# Flat timing across both levels with the patched port group in all four copies, at SS and FF in
# both modes; the top and the middle stage stay as released
flat-timing-$(1): $(BUILD)/$(ECO_LEVEL)_$(1)/5_eco.odb $(XBAR_DIR)/5_eco.odb
	$(MAKE) --no-print-directory flat-timing FLAT_GROUP=$(BUILD)/$(ECO_LEVEL)_$(1) FLAT_DIR=$(BUILD)/flat_timing_$(1)
endef

$(foreach name,$(ECO_NAMES),$(eval $(call eco_stage,$(name),eco/$(name)/rtl.patch eco/$(name)/bench.patch)))
$(foreach name,$(ECO_NAMES),$(eval $(call eco_rules,$(name))))

# Patches that the spares cannot carry, on which the stage must stop: clearing the read data while
# rd_valid is low changes 1,024 registers' next states, and holding the read data for one more
# edge adds 1,024 registers against the 32 spare flops of a port group.
.PHONY: eco-trial-bad eco-trial_flop-bad

# $(call eco_bad,DIR,PATCH,MESSAGE)
eco_bad = $(call eco_sources,$(1),$(2)) && \
	{ ! ( $(call eco_patch,$(1),bad) ) > $(1)/logs/patch.log 2>&1 ; } && \
	cat $(1)/logs/patch.log && grep -q '^eco stopped: $(3)' $(1)/logs/patch.log

eco-trial-bad: $(ECO_START)/5_eco.odb
	$(call eco_bad,$(BUILD)/$(ECO_LEVEL)_eco_bad,tests/cases/eco_wide_read.patch,no free spares within $(ECO_REACH_UM) um)
	@echo "eco-trial-bad: the stage stopped on the wide patch, as it should"

eco-trial_flop-bad: $(ECO_START)/5_eco.odb
	$(call eco_bad,$(BUILD)/$(ECO_LEVEL)_eco_flop_bad,tests/cases/eco_wide_register.patch,no free spare flop)
	@echo "eco-trial_flop-bad: the stage stopped on the wide register, as it should"

# Registers behind clock gates. The first patch holds entry 0 of every FIFO through a reset cycle,
# which the stage takes into the entries' gate enables. The second gates the FIFOs' address pin
# registers with a new clock gate, on which the stage must stop.
$(eval $(call eco_stage,gated,tests/cases/eco_gated_hold.patch))

.PHONY: eco-gated-bad
eco-gated-bad: $(ECO_START)/5_eco.odb
	$(call eco_bad,$(BUILD)/$(ECO_LEVEL)_eco_gated_bad,tests/cases/eco_gated_clock.patch,register .* moves from the clock port)
	@echo "eco-gated-bad: the stage stopped on the moved clock, as it should"
