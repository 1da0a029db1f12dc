# Simulation checks of the project: scan shift through each level's netlist, and unknown
# control outputs after reset

SIM_OPTIONS := --seed 1 --threads 2 --build-threads 2 -nospecify
SIM_MODELS   = $(BUILD)/sim_models
SRAM_MODEL  := tb/models/fakeram_256x128.v
SCAN_STAGE  ?= 2_place
XSTATE_NETLISTS ?= $(BUILD)/port_group/synth.v $(BUILD)/middle_stage/synth.v $(BUILD)/xbar/synth.v

# simulation: $(call run_sim,FILE_LIST,TOP,INCLUDE_DIR,LOG)
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) $(SIM_OPTIONS) +incdir+$(3) > $(4) 2>&1

# Netlists of a level's database, and of its partitions at the top
scan_blocks_of = $(if $(filter xbar,$(1)),$(PARTITIONS))
write_netlist = test -f $(BUILD)/$(1)/$(SCAN_STAGE).odb || { echo "no $(BUILD)/$(1)/$(SCAN_STAGE).odb: make place-$(1)" ; exit 1 ; } ; \
	mkdir -p $(BUILD)/scan_shift/$(1) && DB_FILE=$(BUILD)/$(1)/$(SCAN_STAGE).odb NETLIST=$(BUILD)/scan_shift/$(1)/netlist.v \
	  $(call run_pnr,tests/scan_shift/write_netlist.tcl,$(BUILD)/scan_shift/$(1)/netlist.log) > /dev/null
scan_netlists = $(foreach level,$(call scan_blocks_of,$(1)) $(1),$(call write_netlist,$(level)) ;)

# Chains traced, then shifted: $(call scan_shift,LEVEL,DIR), with DIR/netlist.v
# The simulation runs even when the trace fails, so that a broken chain shows there too.
scan_shift = { ls $(SIM_MODELS)/*.v ; echo $(SRAM_MODEL) ; \
	  $(foreach block,$(call scan_blocks_of,$(1)),echo $(BUILD)/scan_shift/$(block)/netlist.v ;) \
	  echo $(2)/netlist.v ; echo tests/scan_shift/scan_shift_tb.sv ; } > $(2)/files.f ; \
	$(PYTHON) tests/scan_shift/chains.py --top $(1) --out $(2)/chains.svh --netlist $(2)/netlist.v \
	  $(foreach block,$(call scan_blocks_of,$(1)),--netlist $(BUILD)/scan_shift/$(block)/netlist.v) \
	  --models $(SIM_MODELS) --models $(SRAM_MODEL) > $(2)/chains.log 2>&1 ; traced=$$? ; \
	cat $(2)/chains.log ; \
	$(call run_sim,$(2)/files.f,scan_shift_tb,$(2),$(2)/sim.log) ; simulated=$$? ; \
	grep -E '^(chain [0-9]+:|SCAN SHIFT|ERROR)' $(2)/sim.log || tail -5 $(2)/sim.log ; \
	test $$traced = 0 && test $$simulated = 0 && grep -q '^SCAN SHIFT PASS' $(2)/sim.log

define scan_rules
.PHONY: check-scan-$(1) check-scan-bad-$(1)

check-scan-$(1):
	@$$(call scan_netlists,$(1))
	@sh tests/scan_shift/cell_models.sh $$(SIM_MODELS) > /dev/null
	@$$(call scan_shift,$(1),$$(BUILD)/scan_shift/$(1))
	@echo "check-scan-$(1): every chain shifts"

# The check must fail on a copy with one link broken
check-scan-bad-$(1):
	@$$(call scan_netlists,$(1))
	@sh tests/scan_shift/cell_models.sh $$(SIM_MODELS) > /dev/null
	@mkdir -p $$(BUILD)/scan_shift/$(1)/broken
	@$$(PYTHON) tests/cases/scan_broken_link.py $$(BUILD)/scan_shift/$(1)/netlist.v $$(BUILD)/scan_shift/$(1)/broken/netlist.v
	@! { $$(call scan_shift,$(1),$$(BUILD)/scan_shift/$(1)/broken) ; }
	@grep -q '^SCAN SHIFT FAIL' $$(BUILD)/scan_shift/$(1)/broken/sim.log
	@echo "check-scan-bad-$(1): the check failed on the broken link, as it should"
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# Four states after reset: $(call xstate,DIR,FILES)
xstate = mkdir -p $(1) ; \
	{ ls $(SIM_MODELS)/*.v ; echo $(SRAM_MODEL) ; for file in $(2) ; do echo $$file ; done ; \
	  echo tests/xstate/xstate_tb.sv ; } > $(1)/files.f ; \
	$(call run_sim,$(1)/files.f,xstate_tb,$(1),$(1)/sim.log) ; simulated=$$? ; \
	grep -E '^(edge|edges|traffic|XSTATE|ERROR)' $(1)/sim.log || tail -5 $(1)/sim.log ; \
	test $$simulated = 0 && grep -q '^XSTATE PASS' $(1)/sim.log

.PHONY: check-xstate check-xstate-bad

check-xstate:
	@sh tests/scan_shift/cell_models.sh $(SIM_MODELS) > /dev/null
	@echo "RTL:"
	@$(call xstate,$(BUILD)/xstate/rtl,$(RTL_FILES))
	@for netlist in $(XSTATE_NETLISTS) ; do \
	  test -f $$netlist || { echo "no netlist $$netlist: make synth" ; exit 1 ; } ; done
	@echo "netlist: $(XSTATE_NETLISTS)"
	@$(call xstate,$(BUILD)/xstate/netlist,$(XSTATE_NETLISTS))
	@echo "check-xstate: no control output unknown after reset"

# The check must fail on the RTL with one reset taken out
check-xstate-bad:
	@sh tests/scan_shift/cell_models.sh $(SIM_MODELS) > /dev/null
	@sh tests/cases/xstate_no_reset.sh $(BUILD)/xstate/bad/rtl $(RTL_FILES)
	@! { $(call xstate,$(BUILD)/xstate/bad,$$(cat $(BUILD)/xstate/bad/rtl/rtl.f)) ; }
	@grep -q '^XSTATE FAIL' $(BUILD)/xstate/bad/sim.log
	@echo "check-xstate-bad: the check failed on the RTL without that reset, as it should"

# The Makefile's own first target stays the default
.DEFAULT_GOAL :=
