# Threshold recovery on a bad input
# The stage itself runs in the partitions' stage chain (recover-LEVEL, between routing and the
# final files); RECOVER_BUILD=DIR runs the bad case on another build.

RECOVER_BUILD ?= $(BUILD)
RECOVER_LEVELS := port_group middle_stage

.PHONY: $(addprefix recover-bad-,$(RECOVER_LEVELS))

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
