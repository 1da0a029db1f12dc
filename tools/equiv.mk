# Checks of the flow: the placement stage on bad inputs, and the proof of the placed netlists

# Cell views for the proof, every threshold and the SRAM
EQUIV_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,L R SL,$(addprefix $(EQUIV_NLDM)/asap7sc7p5t_,AO_$(vt)VT_SS_nldm_211120.lib.gz \
                INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
                SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)) \
              $(EQUIV_NLDM)/fakeram_256x128.lib
EQUIV_WALL_S := 1800
EQUIV_JOB := tools/equiv_job.yaml.in
EQUIV_STAGE ?= 2_place

# Netlist of a stage (EQUIV_STAGE, placed by default, final for the routed one) against the
# RTL: $(call equiv_rules,LEVEL)
# gatesyn writes the reference from the synthesis file list, without scan_out; a copy of the
# netlist loses scan_out too. eqcheck refuses a path through a symbolic link and inputs in its
# own folder, so it runs in the real folder with the inputs in in/. Only exit 0 passes.
define equiv_rules
.PHONY: equiv-$(1) equiv-broken-$(1)

equiv-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE).odb
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(BUILD)/$(1)/equiv/findings.txt -o $(BUILD)/$(1)/equiv/in/ref.v $$(RTL_FILES) \
	  > $(BUILD)/$(1)/equiv/ref.log 2>&1
	sed -z -e 's/\n    scan_out,\n/\n/' -e 's/,\n    scan_out);/);/' -e 's/\n output \[1:0\] scan_out;/\n wire [1:0] scan_out;/' \
	  $(BUILD)/$(1)/$(EQUIV_STAGE).v > $(BUILD)/$(1)/equiv/in/net.v
	! grep -q 'output .*scan_out' $(BUILD)/$(1)/equiv/in/net.v
	sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(BUILD)/$(1)/equiv/job.yaml
	cd "$$$$(realpath $(BUILD)/$(1)/equiv)" && start=$$$$(date +%s) && \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ; status=$$$$? ; \
	  echo "equiv-$(1): exit $$$$status in $$$$(( $$$$(date +%s) - start )) s" | tee result.txt ; \
	  grep 'Verdict' run.log | tail -n 1 ; \
	  test $$$$status -eq 0

# The proof must fail on a copy of the netlist with one output buffer made an inverter
equiv-broken-$(1): equiv-$(1)
	rm -rf $(BUILD)/$(1)/equiv_broken
	mkdir -p $(BUILD)/$(1)/equiv_broken/in
	cp $(BUILD)/$(1)/equiv/in/ref.v $(BUILD)/$(1)/equiv/in/ref.v.boxes $(BUILD)/$(1)/equiv/job.yaml \
	  $(BUILD)/$(1)/equiv_broken/
	mv $(BUILD)/$(1)/equiv_broken/ref.v $(BUILD)/$(1)/equiv_broken/ref.v.boxes $(BUILD)/$(1)/equiv_broken/in/
	$(PYTHON) tests/cases/inverted_gate.py $(BUILD)/$(1)/equiv/in/net.v $(BUILD)/$(1)/equiv_broken/in/net.v \
	  '$(EQUIV_BROKEN_PORT_$(1))'
	cd "$$$$(realpath $(BUILD)/$(1)/equiv_broken)" && \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ; status=$$$$? ; \
	  echo "equiv-broken-$(1): exit $$$$status" | tee result.txt ; \
	  grep 'Verdict' run.log | tail -n 1 ; \
	  test $$$$status -eq 1
	@echo "equiv-broken-$(1): the proof found the inverted buffer, as it should"
endef

EQUIV_BROKEN_PORT_port_group := rd_valid[0]
EQUIV_BROKEN_PORT_middle_stage := out_valid[0]

$(foreach level,port_group middle_stage,$(eval $(call equiv_rules,$(level))))

# Placement stage on bad inputs: $(call flow_fault_rules,CASE,MESSAGE)
# A case is a constraint file (CASE.sdc) read in place of the level's, or a script (CASE.tcl)
# that writes a changed copy of the floorplan database. The stage must stop with the message.
define flow_fault_rules
.PHONY: check-flow-fault-$(1)

check-flow-fault-$(1): $(BUILD)/port_group/1_floorplan.odb
	rm -rf $(BUILD)/port_group/faults/$(1)
	mkdir -p $(BUILD)/port_group/faults/$(1)/reports
	$(if $(wildcard tests/cases/$(1).tcl),\
	  DB_IN=$(BUILD)/port_group/1_floorplan.odb DB_OUT=$(BUILD)/port_group/faults/$(1)/1_floorplan.odb \
	    $(call run_pnr,tests/cases/$(1).tcl,$(BUILD)/port_group/faults/$(1)/case.log) > /dev/null,\
	  cp $(BUILD)/port_group/1_floorplan.odb $(BUILD)/port_group/faults/$(1)/)
	! LEVEL=port_group BUILD_DIR=$(BUILD)/port_group/faults/$(1) PNR_HOOK_DIR=$(PNR_HOOK_DIR) \
	  SDC_FILE=$(firstword $(wildcard tests/cases/$(1).sdc) constraints/port_group_func.sdc) \
	  $(call run_pnr,flow/port_group/place.tcl,$(BUILD)/port_group/faults/$(1)/place.log) > /dev/null
	grep 'placement stopped: .*$(2)' $(BUILD)/port_group/faults/$(1)/place.log
	@echo "check-flow-fault-$(1): the placement stage stopped, as it should"
endef

$(eval $(call flow_fault_rules,unmatched_object,rd_dta matches nothing))
$(eval $(call flow_fault_rules,unconstrained_output,unconstrained endpoints))
$(eval $(call flow_fault_rules,macro_off_grid,macro faults))
$(eval $(call flow_fault_rules,supply_open,supply pins off VDD and VSS))

.PHONY: check-flow-faults-port_group
check-flow-faults-port_group: check-flow-fault-unmatched_object check-flow-fault-unconstrained_output \
    check-flow-fault-macro_off_grid check-flow-fault-supply_open

# Release 1.1 against release 1.0 at every port that 1.0 has
# Out of make signoff since the proof against release 1.1 below took its place; kept for a
# rebuild of release 1.1.
# $(call release_equiv_rules,TARGET,LEVEL,FOLDER,EXIT,CHANGE)
# The reference is written from release 1.0's RTL, taken from its commit; the netlist is the
# level's synthesized netlist of this checkout with the spare ports made plain wires. The
# level's own equivalence (equiv-LEVEL, and sign-off's) proves that netlist equal to this RTL.
# The bad case changes one reset value in 1.0's port group (CHANGE, run in the copy of 1.0),
# which the proof must find: only exit 1 passes there.
RELEASE_1_0 := 571d6c7

define release_equiv_rules
.PHONY: $(1)

$(1): $(BUILD)/$(2)/synth.v
	rm -rf $(BUILD)/$(2)/$(3)
	mkdir -p $(BUILD)/$(2)/$(3)/in $(BUILD)/$(2)/$(3)/release_1_0
	git archive $(RELEASE_1_0) rtl designs | tar -x -C $(BUILD)/$(2)/$(3)/release_1_0
	cd $(BUILD)/$(2)/$(3)/release_1_0 && $(5) && \
	  $(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) --findings ../findings.txt -o ../in/ref.v \
	    $$$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/xbar.json"))["files"]))') \
	    > ../ref.log 2>&1
	$(PYTHON) tests/release_equiv/strip_ports.py $(BUILD)/$(2)/synth.v $(BUILD)/$(2)/$(3)/in/net.v \
	  $(2) spare_in spare_out
	sed -e 's|@TOP@|$(2)|' -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(BUILD)/$(2)/$(3)/job.yaml
	cd "$$$$(realpath $(BUILD)/$(2)/$(3))" && start=$$$$(date +%s) && \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ; status=$$$$? ; \
	  echo "$(1): exit $$$$status in $$$$(( $$$$(date +%s) - start )) s" | tee result.txt ; \
	  grep 'Verdict' run.log | tail -n 1 ; \
	  test $$$$status -eq $(4)
endef

$(eval $(call release_equiv_rules,equiv-release-port_group,port_group,equiv_release,0,true))
$(eval $(call release_equiv_rules,equiv-release-middle_stage,middle_stage,equiv_release,0,true))
$(eval $(call release_equiv_rules,equiv-release-bad-port_group,port_group,equiv_release_bad,1,\
  sed -i "s/port_enable_q <= 4'b1111;/port_enable_q <= 4'b0111;/" rtl/port_group.v && grep -q "4'b0111" rtl/port_group.v))

# Release 1.2's RTL against release 1.1's at every register and port
# $(call rtl_equiv_rules,TARGET,LEVEL,FOLDER,EXIT,PATCH)
# References are written from 1.1's RTL, taken from its commit with the free-address queues'
# first-credit mend applied (the one change of function since), and from a copy of this
# checkout's RTL (with PATCH applied, for a bad case). eqcheck takes no reference as the
# candidate (candidate-unparsable: parameters on an instance), so the candidate is the copy's
# RTL as generic gates, before any gate-level optimization or mapping. The proof of these gates
# must pass against the copy's own reference and end in EXIT against 1.1's.
RELEASE_1_1 := e5cc6a2
RELEASE_1_1_MEND := tests/release_equiv/first_credits.patch
EQUIV_RTL_JOB := tools/equiv_rtl_job.yaml.in
equiv_rtl_boxes = $(if $(filter xbar,$(1)),--blackbox port_group --blackbox middle_stage)
equiv_rtl_files = $$$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/xbar.json"))["files"]))')

# one proof in the folder: $(call equiv_rtl_proof,TARGET,GOLDEN,NAME,EXIT)
equiv_rtl_proof = start=$$$$(date +%s) ; \
	  $(EQUIV_TOOL) --config $(3).yaml > $(3).out 2>&1 ; status=$$$$? ; \
	  echo "$(1): $(2) reference against release_1_2 gates, exit $$$$status in $$$$(( $$$$(date +%s) - start )) s" | tee -a result.txt ; \
	  grep 'Verdict' $(3).out | tail -n 1 ; \
	  test $$$$status -eq $(4)

equiv_rtl_failed = @echo "$(1): the proof against release 1.1 failed on the changed copy, as it should"

define rtl_equiv_rules
.PHONY: $(1)

$(1):
	rm -rf $(BUILD)/$(2)/$(3)
	mkdir -p $(BUILD)/$(2)/$(3)/in $(BUILD)/$(2)/$(3)/release_1_1 $(BUILD)/$(2)/$(3)/release_1_2
	git archive $(RELEASE_1_1) rtl designs | tar -x -C $(BUILD)/$(2)/$(3)/release_1_1
	patch -s -p1 -d $(BUILD)/$(2)/$(3)/release_1_1 < $(RELEASE_1_1_MEND)
	cp -r rtl designs $(BUILD)/$(2)/$(3)/release_1_2
	$(if $(5),patch -s -p1 -d $(BUILD)/$(2)/$(3)/release_1_2 < $(5))
	for release in 1_1 1_2 ; do \
	  ( cd $(BUILD)/$(2)/$(3)/release_$$$$release && \
	    $(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(call equiv_rtl_boxes,$(2)) \
	      --findings ../findings_$$$$release.txt -o ../in/release_$$$$release.v $(equiv_rtl_files) \
	      > ../ref_$$$$release.log 2>&1 ) || exit 1 ; \
	done
	cd $(BUILD)/$(2)/$(3)/release_1_2 && \
	  $(SYNTH_TOOL) $(CURDIR)/tools/generic_gates.tcl $(2) ../in/release_1_2.gates.v $(THREADS) $(equiv_rtl_files) \
	    > ../gates.log 2>&1
	for golden in release_1_2:own release_1_1:release ; do \
	  sed -e 's|@TOP@|$(2)|' -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	    -e "s|@GOLDEN@|$$$${golden%%:*}|g" -e 's|@CANDIDATE@|release_1_2|g' -e "s|@NAME@|$$$${golden##*:}|" \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_RTL_JOB) \
	    > $(BUILD)/$(2)/$(3)/$$$${golden##*:}.yaml || exit 1 ; \
	done
	cd "$$$$(realpath $(BUILD)/$(2)/$(3))" && \
	  { $(call equiv_rtl_proof,$(1),release_1_2,own,0) ; } && \
	  { $(call equiv_rtl_proof,$(1),release_1_1,release,$(4)) ; }
	$(if $(filter 1,$(4)),$(call equiv_rtl_failed,$(1)))
endef

$(foreach level,port_group middle_stage xbar,$(eval $(call rtl_equiv_rules,equiv-rtl-$(level),$(level),equiv_rtl,0,)))

# Bad case: the top's enable registers behind a clock gate enabled by apply alone, which loses
# their synchronous reset. The same gate enabled by apply or reset passes, so the failure is the
# lost reset term's.
$(eval $(call rtl_equiv_rules,equiv-rtl-bad,xbar,equiv_rtl_bad,1,tests/cases/config_gate_apply.patch))
$(eval $(call rtl_equiv_rules,equiv-rtl-gate-reset,xbar,equiv_rtl_gate_reset,0,tests/cases/config_gate_apply_reset.patch))
