# Chains of spares across the top's islands of spare groups, on the top's final DEF

SPARE_REACH_DIR    ?= $(BUILD)/xbar
SPARE_REACH_VIEWS  ?= $(BUILD)/port_group/views/port_group.lef $(BUILD)/middle_stage/views/middle_stage.lef
SPARE_REACH_REPORT ?= $(SPARE_REACH_DIR)/reports/spare_reach.rpt
SPARE_REACH_BAD    ?= $(basename $(SPARE_REACH_REPORT))_bad.txt
spare_reach_run     = $(PYTHON) flow/xbar/spare_reach.py --def $(1) --spares $(SPARE_REACH_DIR)/reports/spares.rpt \
                      --lef $(SPARE_REACH_VIEWS) --sdc constraints/xbar_func.sdc \
                      --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl

.PHONY: spare-reach spare-reach-bad

spare-reach:
	@mkdir -p $(dir $(SPARE_REACH_REPORT))
	$(call spare_reach_run,$(SPARE_REACH_DIR)/final.def) > $(SPARE_REACH_REPORT).new
	mv $(SPARE_REACH_REPORT).new $(SPARE_REACH_REPORT)
	@grep '^Verdict' $(SPARE_REACH_REPORT)

# The script must stop on a DEF whose nets leave out group 2's spare pins. The cut copy goes to a
# scratch folder outside the work tree.
spare-reach-bad:
	@mkdir -p $(dir $(SPARE_REACH_BAD))
	scratch=$$(mktemp -d) && trap 'rm -rf $$scratch' EXIT && \
	  sed 's/ ( u_group2 spare_[a-z]*\[[0-9]*\] )//' $(SPARE_REACH_DIR)/final.def > $$scratch/final.def && \
	  ! $(call spare_reach_run,$$scratch/final.def) > /dev/null 2> $(SPARE_REACH_BAD)
	grep -q 'u_group2 spare_in\[0\] is on no net' $(SPARE_REACH_BAD)
	@cat $(SPARE_REACH_BAD)
	@echo "spare-reach-bad: the script stopped on the DEF without group 2's spare pins, as it should"
