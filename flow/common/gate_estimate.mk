# Clock gates against the leaf buffers, estimated from the kit's Liberty before any tree

GATE_ESTIMATE_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_ESTIMATE_SLEW   ?= 40
GATE_ESTIMATE_REPORT := $(BUILD)/reports/gate_estimate.txt

.PHONY: gate-estimate gate-estimate-bad

gate-estimate:
	@mkdir -p $(dir $(GATE_ESTIMATE_REPORT))
	$(PYTHON) flow/common/gate_estimate.py --lib-dir $(GATE_ESTIMATE_NLDM) --input-slew $(GATE_ESTIMATE_SLEW) \
	  > $(GATE_ESTIMATE_REPORT).new
	mv $(GATE_ESTIMATE_REPORT).new $(GATE_ESTIMATE_REPORT)
	@echo "gate-estimate: $(GATE_ESTIMATE_REPORT)"

# The estimate must stop on a master that the kit lacks and on a truncated library. The
# truncated copy goes to a scratch folder outside the work tree, beside links to the other files.
gate-estimate-bad:
	@mkdir -p $(BUILD)/reports
	! $(PYTHON) flow/common/gate_estimate.py --lib-dir $(GATE_ESTIMATE_NLDM) --gates ICGx9_ASAP7_75t_R \
	  > /dev/null 2> $(BUILD)/reports/gate_estimate_bad.txt
	grep -q 'no cell ICGx9_ASAP7_75t_R' $(BUILD)/reports/gate_estimate_bad.txt
	scratch=$$(mktemp -d) && trap 'rm -rf $$scratch' EXIT && \
	  ln -s $(GATE_ESTIMATE_NLDM)/* $$scratch/ && \
	  rm $$scratch/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib && \
	  head -c 700000 $(GATE_ESTIMATE_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    > $$scratch/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib && \
	  ! $(PYTHON) flow/common/gate_estimate.py --lib-dir $$scratch > /dev/null 2>> $(BUILD)/reports/gate_estimate_bad.txt
	grep -q 'ends inside a group' $(BUILD)/reports/gate_estimate_bad.txt
	@cat $(BUILD)/reports/gate_estimate_bad.txt
	@echo "gate-estimate-bad: the estimate stopped on both bad inputs, as it should"
