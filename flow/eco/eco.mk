# Metal-only ECO of a released database: a partition's, or a partition's and the top's together

ECO_LEVEL    := port_group
ECO_START    := $(BUILD)/$(ECO_LEVEL)
ECO_REACH_UM := 25
# Wire that a spare may drive for each unit of drive, as the half-perimeter around it and the
# points that it serves. A unit is a regular-Vt x1 cell; x2 counts 2 and low Vt doubles it. At SS
# the trials' regular-Vt x1 spares gave 3.5 to 4.4 ps of slew a um (0.36 ns on 82 um against the
# limit of 0.32), and low-Vt x2 ones 1.0 to 1.4 ps a um. It bounds the repeaters and the spare
# flops that carry new registers. A fast link drives at most ECO_FAST_LINK_UM, and may stand as
# far from what it drives; a regular one stands within twice the reach.
ECO_DRIVE_SPAN_UM := 50
ECO_FAST_LINK_UM  := 200
# Hold margin of the spare repair: the released ECO stage's, which flat timing takes
ECO_HOLD_MARGIN_PS := 5
# A new register of a spare input stands this near its pin, as the released port registers do
ECO_PORT_REGISTER_UM := 15

# Slow-corner cell views for the netlist comparison, as synthesis reads them
ECO_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach vt,L R SL,$(addprefix $(ECO_NLDM)/asap7sc7p5t_,AO_$(vt)VT_SS_nldm_211120.lib.gz \
              INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
              SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)) \
            $(ECO_NLDM)/fakeram_256x128.lib
ECO_MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# Options of the patch step by level. A partition's spare inputs are registered beside their
# pins; the top reads the partitions as macros, by their released views (a patch moves no pin).
eco_options_port_group = --spare-input 'spare_in*' --port-register $(ECO_PORT_REGISTER_UM)
eco_options_xbar = $(foreach partition,$(PARTITIONS),--liberty $(abspath $(BUILD)/$(partition)/views/$(partition)_slow.lib) \
	  --lef $(abspath $(BUILD)/$(partition)/views/$(partition).lef))
eco_inputs_xbar = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_slow.lib \
	  $(BUILD)/$(partition)/views/$(partition).lef)

# Sources of an ECO: the released RTL, testbench and model with the patches applied to a copy
# $(call eco_sources,DIR,PATCHES)
eco_sources = rm -rf $(1)/src && mkdir -p $(1)/src $(1)/reports $(1)/logs && cp -r rtl tb model $(1)/src/ && \
	for patch in $(2) ; do patch -s -p1 -d $(1)/src < $$patch || exit 1 ; done
eco_rtl = $(addprefix $(1)/src/,$(RTL_LISTED))

# Synthesis with the level's script and settings, the release's slack and slew by net, then the patch onto
# the released netlist: $(call eco_patch,DIR,NAME,LEVEL)
eco_patch = $(call run_synth,$(3),$(1),$(call sdc_of,$(3)),$(call eco_rtl,$(1))) \
	  > $(1)/logs/synth.log 2>&1 && \
	LEVEL=$(3) BUILD_DIR=$(1) START_DIR=$(BUILD)/$(3) SLACK_FILE=$(1)/released_slack.txt \
	  SDC_FILE=$(call sdc_of,$(3)) $(call run_pnr,flow/eco/slack.tcl,$(1)/logs/slack.log) > /dev/null && \
	cd flow/eco && $(PYTHON) patch.py --released $(abspath $(BUILD)/$(3)/final.v) --def $(abspath $(BUILD)/$(3)/final.def) \
	  --new $(abspath $(1)/synth.v) $(addprefix --liberty ,$(ECO_LIBS)) --lef $(ECO_MACRO_LEF) $(eco_options_$(3)) \
	  --hold scan_en=0 --skip-port 'scan_out*' --reach $(ECO_REACH_UM) --drive-span $(ECO_DRIVE_SPAN_UM) \
	  --fast-link $(ECO_FAST_LINK_UM) --prefix $(2) --slack $(abspath $(1)/released_slack.txt) \
	  --out $(abspath $(1)/patch.tcl) --report $(abspath $(1)/reports/patch.rpt)

# Trials: the first changes an SRAM input pin's logic and register next states on spare gates,
# the second adds a register on each bank channel, which spare flops carry. The third crosses the
# partition boundary: a setting decoded in the top that every port group obeys.
ECO_NAMES := trial trial_flop trial_port

# Levels that an ECO patches, partition first; the top runs on the patched partition's views
ECO_LEVELS_trial_port := port_group xbar
eco_levels = $(or $(ECO_LEVELS_$(1)),$(ECO_LEVEL))
eco_dir    = $(BUILD)/$(2)_$(1)

# Each level's stage of an ECO: $(call eco_stage,NAME,PATCHES,LEVEL)
# At the top the patched port group stands in all four copies: its views for timing, and its GDS
# in the merge. The layout step writes its database before it judges timing, so a stop removes
# it: no later target reads a layout that the stage refused.
eco_partition_of = $(if $(filter port_group,$(call eco_levels,$(1))),$(BUILD)/port_group_$(1),$(BUILD)/port_group)
eco_views_of     = $(BUILD)/$(2)_$(1)/views/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(2)_$(1)/views/$(2)_$(corner).lib)
eco_top_inputs   = $(if $(filter port_group,$(call eco_levels,$(1))),$(call eco_views_of,$(1),port_group) \
	  $(BUILD)/port_group_$(1)/final.gds) $(XBAR_DIR)/5_eco.odb
eco_views_env    = $(if $(filter xbar,$(2)),VIEWS_port_group=$(call eco_partition_of,$(1))/views)

define eco_stage
.PHONY: eco-$(1)-$(3)

$(call eco_dir,$(1),$(3))/stamps/eco: FORCE $(BUILD)/$(3)/5_eco.odb $(if $(filter xbar,$(3)),$(call eco_top_inputs,$(1)))
	$$(call stamp,$(2) $(BUILD)/$(3)/5_eco.odb $(BUILD)/$(3)/final.v $(RTL_FILES) tb/xbar_tb.sv model/xbar_model.sv \
	  designs/$(3).json $(call sdc_of,$(3)) $(SYNTH_SCRIPT) $(wildcard flow/eco/*.py flow/eco/*.tcl) \
	  flow/$(3)/setup.tcl flow/common/platform.tcl tools/tools.mk $(eco_inputs_$(3)) \
	  $(if $(filter xbar,$(3)),$(call eco_top_inputs,$(1))),$(ECO_REACH_UM) $(ECO_DRIVE_SPAN_UM) $(ECO_HOLD_MARGIN_PS) \
	  $(ECO_FAST_LINK_UM) $(ECO_PORT_REGISTER_UM))

$(call eco_dir,$(1),$(3))/5_eco.odb: $(call eco_dir,$(1),$(3))/stamps/eco
	$$(call eco_sources,$(call eco_dir,$(1),$(3)),$(2))
	$(PYTHON) flow/eco/design_json.py designs/$(3).json $(call eco_dir,$(1),$(3))/src \
	  $(call eco_dir,$(1),$(3))/$(3)_$(1).json
	$$(call eco_patch,$(call eco_dir,$(1),$(3)),$(1),$(3))
	LEVEL=$(3) BUILD_DIR=$(call eco_dir,$(1),$(3)) START_DIR=$(BUILD)/$(3) PATCH_FILE=$(call eco_dir,$(1),$(3))/patch.tcl \
	  ECO_NAME=$(1) ECO_REACH_UM=$(ECO_REACH_UM) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) PNR_HOOK_DIR=$(PNR_HOOK_DIR) \
	  SDC_FILE=$(call sdc_of,$(3)) $(call eco_views_env,$(1),$(3)) \
	  $$(call run_pnr,flow/eco/apply.tcl,$(call eco_dir,$(1),$(3))/logs/eco.log) > /dev/null || \
	  { grep -h 'eco stopped' $(call eco_dir,$(1),$(3))/logs/eco.log ; rm -f $$@ ; exit 1 ; }
	$(if $(filter xbar,$(3)),$$(call eco_top_gds,$(1)),$$(call eco_partition_gds,$(1),$(3)))
	LEVEL=$(3) BUILD_DIR=$(call eco_dir,$(1),$(3)) STAGE=final \
	  $$(call run_view,$(call picture_of,$(3)),$(call eco_dir,$(1),$(3))/logs/picture.log) > /dev/null
	sed -n 's/^spare \([^ ]*\) .*/\1/p; s/^link \([^ ]*\) .*/\1/p; s/^hold_buffer \([^ ]*\) .*/\1/p' \
	  $(call eco_dir,$(1),$(3))/reports/patch.rpt \
	  $(call eco_dir,$(1),$(3))/reports/eco_$(1)_summary.rpt | tr '+' '\n' > $(call eco_dir,$(1),$(3))/reports/spares_used.txt
	LEVEL=$(3) BUILD_DIR=$(call eco_dir,$(1),$(3)) STAGE=final USED_CELLS=$(call eco_dir,$(1),$(3))/reports/spares_used.txt \
	  $$(call run_view,flow/common/spares_picture.tcl,$(call eco_dir,$(1),$(3))/logs/spares_picture.log) > /dev/null
	cat $(call eco_dir,$(1),$(3))/reports/eco_$(1)_summary.rpt

eco-$(1)-$(3): $(call eco_dir,$(1),$(3))/5_eco.odb
endef

# GDS of a patched layout: a partition's alone, or the top's with its partitions, the patched
# port group in its four copies
eco_partition_gds = $(KLAYOUT) -zz -r flow/common/gds_merge.py -rd def_file=$(call eco_dir,$(1),$(2))/final.def \
	  -rd gds_file=$(call eco_dir,$(1),$(2))/final.gds -rd top=$(2) > $(call eco_dir,$(1),$(2))/logs/gds.log 2>&1
eco_top_gds = $(KLAYOUT) -zz -r flow/xbar/gds_merge.py -rd def_file=$(call eco_dir,$(1),xbar)/final.def \
	  -rd gds_file=$(call eco_dir,$(1),xbar)/final.gds \
	  -rd views=$(call eco_partition_of,$(1))/views,$(BUILD)/middle_stage/views \
	  -rd partition_gds=$(call eco_partition_of,$(1))/final.gds,$(BUILD)/middle_stage/final.gds \
	  > $(call eco_dir,$(1),xbar)/logs/gds.log 2>&1

# Views of a patched partition, as the released partition's are written: one session a corner
define eco_view_rules
$(BUILD)/$(2)_$(1)/stamps/views: FORCE $(BUILD)/$(2)_$(1)/5_eco.odb
	$$(call stamp,$(BUILD)/$(2)_$(1)/5_eco.odb $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(2)_$(1)/final_$(corner).spef) \
	  $(call sdc_of,$(2)) $(wildcard constraints/*.tcl) flow/common/abstract.tcl tools/tools.mk,$(VIEW_CORNERS))

$(call eco_views_of,$(1),$(2)) &: $(BUILD)/$(2)_$(1)/stamps/views
	@mkdir -p $(BUILD)/$(2)_$(1)/views $(BUILD)/$(2)_$(1)/logs
	for corner in $(VIEW_CORNERS) ; do \
	  LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2)_$(1) CORNER=$$$$corner DB_FILE=$(BUILD)/$(2)_$(1)/5_eco.odb SDC_FILE=$(call sdc_of,$(2)) \
	    $$(call run_pnr,flow/common/abstract.tcl,$(BUILD)/$(2)_$(1)/logs/views_$$$$corner.log) > /dev/null || exit 1 ; \
	done
endef

# Each ECO at every level that it patches, then its sign-off, scan and flat timing
# $(call eco_rules,NAME)
define eco_rules
.PHONY: eco-$(1) signoff-$(1) check-scan-$(1) flat-timing-$(1)

eco-$(1): $(foreach level,$(call eco_levels,$(1)),$(call eco_dir,$(1),$(level))/5_eco.odb)

signoff-$(1): eco-$(1)
	status=0 ; for level in $(call eco_levels,$(1)) ; do \
	  signoff run signoff/$$$${level}_$(1).toml -j $$(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$$${level}_$(1) || status=1 ; \
	done ; exit $$$$status

# Scan shift through every chain of the patched netlists
check-scan-$(1): eco-$(1)
	@$$(call eco_scan,$(1))
	@echo "check-scan-$(1): every chain shifts"

# Flat timing across both levels with the patched port group in all four copies, at SS and FF in
# both modes; a level that the ECO leaves alone stays as released
flat-timing-$(1): eco-$(1)
	$(MAKE) --no-print-directory flat-timing FLAT_GROUP=$(call eco_partition_of,$(1)) FLAT_DIR=$(BUILD)/flat_timing_$(1) \
	  $(if $(filter xbar,$(call eco_levels,$(1))),XBAR_DIR=$(call eco_dir,$(1),xbar))
endef

# Scan shift of patched netlists: $(call eco_shift,TOP,DIR,BLOCK_NETLISTS), with DIR/netlist.v
eco_shift = { ls $(SIM_MODELS)/*.v ; echo $(SRAM_MODEL) ; for netlist in $(3) ; do echo $$netlist ; done ; \
	  echo $(2)/netlist.v ; echo tests/scan_shift/scan_shift_tb.sv ; } > $(2)/files.f ; \
	$(PYTHON) tests/scan_shift/chains.py --top $(1) --out $(2)/chains.svh --netlist $(2)/netlist.v \
	  $(addprefix --netlist ,$(3)) --models $(SIM_MODELS) --models $(SRAM_MODEL) > $(2)/chains.log 2>&1 ; traced=$$? ; \
	cat $(2)/chains.log ; \
	$(call run_sim,$(2)/files.f,scan_shift_tb,$(2),$(2)/sim.log) ; simulated=$$? ; \
	grep -E '^(chain [0-9]+:|SCAN SHIFT|ERROR)' $(2)/sim.log || tail -5 $(2)/sim.log ; \
	test $$traced = 0 && test $$simulated = 0 && grep -q '^SCAN SHIFT PASS' $(2)/sim.log

# Netlist of a layout database: $(call eco_netlist,DATABASE,DIR)
eco_netlist = mkdir -p $(2) && DB_FILE=$(1) NETLIST=$(2)/netlist.v \
	  $(call run_pnr,tests/scan_shift/write_netlist.tcl,$(2)/netlist.log) > /dev/null

# Every patched level on its own, and at the top the whole slice with the patched port group in
# its four copies and the released middle stage
eco_scan = sh tests/scan_shift/cell_models.sh $(SIM_MODELS) > /dev/null && \
	$(foreach level,$(call eco_levels,$(1)),$(call eco_netlist,$(call eco_dir,$(1),$(level))/5_eco.odb,$(BUILD)/scan_shift/$(level)_$(1)) && ) \
	{ $(call eco_shift,port_group,$(BUILD)/scan_shift/port_group_$(1),) ; } \
	$(if $(filter xbar,$(call eco_levels,$(1))),&& $(call eco_netlist,$(BUILD)/middle_stage/final.odb,$(BUILD)/scan_shift/xbar_$(1)/middle_stage) && \
	  { $(call eco_shift,xbar,$(BUILD)/scan_shift/xbar_$(1),$(BUILD)/scan_shift/port_group_$(1)/netlist.v \
	    $(BUILD)/scan_shift/xbar_$(1)/middle_stage/netlist.v) ; })

$(foreach name,$(ECO_NAMES),$(foreach level,$(call eco_levels,$(name)),\
  $(eval $(call eco_stage,$(name),eco/$(name)/rtl.patch eco/$(name)/bench.patch,$(level)))))
$(foreach name,$(ECO_NAMES),$(foreach level,$(filter-out xbar,$(call eco_levels,$(name))),\
  $(if $(filter xbar,$(call eco_levels,$(name))),$(eval $(call eco_view_rules,$(name),$(level))))))
$(foreach name,$(ECO_NAMES),$(eval $(call eco_rules,$(name))))

# Four states after reset on a slice patched at both levels: its RTL, then the patched layout's
# netlists with the released middle stage
.PHONY: check-xstate-trial_port
check-xstate-trial_port: check-scan-trial_port
	@sh tests/scan_shift/cell_models.sh $(SIM_MODELS) > /dev/null
	@echo "RTL:"
	@$(call xstate,$(BUILD)/xstate/trial_port/rtl,$(call eco_rtl,$(call eco_dir,trial_port,xbar)))
	@echo "netlist: patched port group and top, released middle stage"
	@$(call xstate,$(BUILD)/xstate/trial_port/netlist,$(BUILD)/scan_shift/port_group_trial_port/netlist.v \
	  $(BUILD)/scan_shift/xbar_trial_port/middle_stage/netlist.v $(BUILD)/scan_shift/xbar_trial_port/netlist.v)
	@echo "check-xstate-trial_port: no control output unknown after reset"

# Patches that the spares cannot carry, on which the stage must stop: clearing the read data while
# rd_valid is low changes 1,024 registers' next states, holding the read data for one more edge
# adds 1,024 registers against the 32 spare flops of a port group, and reading a spare input at
# the read-return registers with no register beside its pin breaks the boundary's registers.
.PHONY: eco-trial-bad eco-trial_flop-bad eco-trial_port-bad

# $(call eco_bad,DIR,PATCH,MESSAGE)
eco_bad = $(call eco_sources,$(1),$(2)) && \
	{ ! ( $(call eco_patch,$(1),bad,$(ECO_LEVEL)) ) > $(1)/logs/patch.log 2>&1 ; } && \
	cat $(1)/logs/patch.log && grep -q '^eco stopped: $(3)' $(1)/logs/patch.log

eco-trial-bad: $(ECO_START)/5_eco.odb
	$(call eco_bad,$(BUILD)/$(ECO_LEVEL)_eco_bad,tests/cases/eco_wide_read.patch,no free spares within $(ECO_REACH_UM) um)
	@echo "eco-trial-bad: the stage stopped on the wide patch, as it should"

eco-trial_flop-bad: $(ECO_START)/5_eco.odb
	$(call eco_bad,$(BUILD)/$(ECO_LEVEL)_eco_flop_bad,tests/cases/eco_wide_register.patch,no free spare flop)
	@echo "eco-trial_flop-bad: the stage stopped on the wide register, as it should"

eco-trial_port-bad: $(ECO_START)/5_eco.odb
	$(call eco_bad,$(BUILD)/$(ECO_LEVEL)_eco_port_bad,tests/cases/eco_spare_unregistered.patch,spare input spare_in\[0\] is read at)
	@echo "eco-trial_port-bad: the stage stopped on the spare input read with no register beside its pin, as it should"

# Registers behind clock gates. The first patch holds entry 0 of every FIFO through a reset cycle,
# which the stage takes into the entries' gate enables. The second gates the FIFOs' address pin
# registers with a new clock gate, on which the stage must stop.
$(eval $(call eco_stage,gated,tests/cases/eco_gated_hold.patch,$(ECO_LEVEL)))
.PHONY: eco-gated eco-gated-bad
eco-gated: $(BUILD)/$(ECO_LEVEL)_gated/5_eco.odb

eco-gated-bad: $(ECO_START)/5_eco.odb
	$(call eco_bad,$(BUILD)/$(ECO_LEVEL)_eco_gated_bad,tests/cases/eco_gated_clock.patch,register .* moves from the clock port)
	@echo "eco-gated-bad: the stage stopped on the moved clock, as it should"

# The other direction: a port group's status through a spare output into a new top register,
# mapped and laid out at both levels and proved equal to its RTL by sign-off's equivalence check.
# The status is registered beside the spare output, as every output port is, and the top's
# register takes it with the top's three quarters of the period. Its first form read the far
# status register straight at the pin, which missed setup by 30.3 ps inside the group's quarter:
# that form is the stage's bad case (eco-status_out-bad).
ECO_LEVELS_status_out := port_group xbar
$(foreach level,$(ECO_LEVELS_status_out),$(eval $(call eco_stage,status_out,tests/cases/eco_status_out.patch,$(level))))
$(eval $(call eco_view_rules,status_out,port_group))
.PHONY: eco-status_out
eco-status_out: $(BUILD)/port_group_status_out/5_eco.odb $(BUILD)/xbar_status_out/5_eco.odb
	status=0 ; for level in $(ECO_LEVELS_status_out) ; do \
	  signoff run signoff/$${level}_status_out.toml --only equiv -j $(SIGNOFF_THREADS) \
	    --out $(BUILD)/signoff/$${level}_status_out || status=1 ; \
	done ; exit $$status

# A status read at the spare output straight from a far register, with no register beside the
# pin: the layout step must stop on the group's setup
$(eval $(call eco_stage,status_out_unregistered,tests/cases/eco_status_out_unregistered.patch,$(ECO_LEVEL)))
.PHONY: eco-status_out-bad
eco-status_out-bad: $(ECO_START)/5_eco.odb
	rm -f $(BUILD)/$(ECO_LEVEL)_status_out_unregistered/5_eco.odb
	! $(MAKE) --no-print-directory $(BUILD)/$(ECO_LEVEL)_status_out_unregistered/5_eco.odb \
	  > $(BUILD)/$(ECO_LEVEL)_status_out_bad.log 2>&1
	grep 'eco stopped: setup misses' $(BUILD)/$(ECO_LEVEL)_status_out_unregistered/logs/eco.log
	@echo "eco-status_out-bad: the stage stopped on the status read straight at the spare output, as it should"
