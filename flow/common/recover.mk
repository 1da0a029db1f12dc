# Threshold recovery on a routed partition, outside the stage chain
# make -f Makefile -f flow/common/recover.mk recover-LEVEL [RECOVER_BUILD=DIR] reads
# DIR/LEVEL/4_route.odb and 4_route.spef and writes 4_recover.odb, .def and .spef beside them.

RECOVER_BUILD ?= $(BUILD)
RECOVER_LEVELS := port_group middle_stage

recover_settings = $(if $(RECOVER_FROM),RECOVER_FROM=$(RECOVER_FROM)) $(if $(RECOVER_TO),RECOVER_TO=$(RECOVER_TO)) \
	$(if $(RECOVER_GUARD),RECOVER_GUARD=$(RECOVER_GUARD))

.PHONY: $(addprefix recover-,$(RECOVER_LEVELS)) $(addprefix recover-bad-,$(RECOVER_LEVELS))
$(addprefix recover-,$(RECOVER_LEVELS)): recover-%:
	@mkdir -p $(RECOVER_BUILD)/$*/logs
	LEVEL=$* BUILD_DIR=$(RECOVER_BUILD)/$* PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$*) $(recover_settings) \
	  $(call run_pnr,flow/common/recover.tcl,$(RECOVER_BUILD)/$*/logs/4_recover.log) > /dev/null
	@grep '^recover: [0-9]* cells swapped .*; [0-9]* s$$' $(RECOVER_BUILD)/$*/logs/4_recover.log

# Bad input: a guard of -30 ps lets swaps take paths down to 20 ps, which the stage's own check
# of the swaps must stop on, writing nothing
$(addprefix recover-bad-,$(RECOVER_LEVELS)): recover-bad-%:
	@mkdir -p $(RECOVER_BUILD)/$*/logs
	@rm -f $(RECOVER_BUILD)/$*/4_recover_bad.odb
	@$(call expect_failure,LEVEL=$* BUILD_DIR=$(RECOVER_BUILD)/$* PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,$*) \
	  RECOVER_TO=4_recover_bad RECOVER_GUARD=-30 \
	  $(call run_pnr,flow/common/recover.tcl,$(RECOVER_BUILD)/$*/logs/4_recover_bad.log) > /dev/null 2>&1,\
	  $(RECOVER_BUILD)/$*/logs/4_recover_bad.log,recover stopped: [0-9]+ checks of the swaps failed,recover)
	@test ! -e $(RECOVER_BUILD)/$*/4_recover_bad.odb
