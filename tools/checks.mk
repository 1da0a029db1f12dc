# Target checks that sign-off does not measure, on a level's layout database

TARGET_STAGE   ?= 2_place
TARGET_CORNERS := slow fast
SIGNOFF_OUT    ?= $(BUILD)/signoff

# Checks of each level: no utilization target at the top, no macro in the middle stage
target_checks_of = slvt hold_buffers $(if $(filter xbar,$(1)),,utilization) $(if $(filter middle_stage,$(1)),,channels)

# The layout tool's own lines are left in the log
show_target = grep -v -E '^(\[(INFO|WARNING)|generated-by|read |wrote )' $(1)

# one check: $(call run_target,LEVEL,SCRIPT,LOG,ENVIRONMENT)
run_target = LEVEL=$(1) DB_FILE=$(BUILD)/$(1)/$(TARGET_STAGE).odb $(4) \
	$(call run_pnr,tests/targets/$(2).tcl,$(3)) > /dev/null 2>&1

# The flat top: every level's final netlist and parasitics, as sign-off writes them; sign-off
# names its parasitics by the corner's tag (SS, FF)
flat_netlists = $(SIGNOFF_OUT)/xbar/layout/final.v $(SIGNOFF_OUT)/port_group/layout/final.v $(SIGNOFF_OUT)/middle_stage/layout/final.v
flat_spefs    = $(SIGNOFF_OUT)/xbar/parasitics/$(1).spef \
	$(foreach group,0 1 2 3,u_group$(group)=$(SIGNOFF_OUT)/port_group/parasitics/$(1).spef) \
	u_middle=$(SIGNOFF_OUT)/middle_stage/parasitics/$(1).spef
ir_reports    = $(SIGNOFF_OUT)/xbar/report.json $(SIGNOFF_OUT)/port_group/report.json $(SIGNOFF_OUT)/middle_stage/report.json

# Every check runs, and the target fails if any did. These are pattern rules, which make does
# not look up for a phony target, so they are not declared phony. At the top, insertion and skew
# count across both levels, from the clock port to every flop and SRAM clock pin inside the
# partitions: flat timing measures them there, with every level's parasitics.
check-targets-%:
	@test -n "$(filter $*,$(LEVELS))" || { echo "no level $*" ; exit 1 ; }
	@mkdir -p $(BUILD)/targets/$*
	@failed="" ; \
	for check in $(call target_checks_of,$*) ; do \
	  $(call run_target,$*,$$check,$(BUILD)/targets/$*/$$check.log) || failed="$$failed $$check" ; \
	  $(call show_target,$(BUILD)/targets/$*/$$check.log) ; \
	done ; \
	if [ $* != xbar ] ; then \
	  for corner in $(TARGET_CORNERS) ; do \
	    $(call run_target,$*,clock_tree,$(BUILD)/targets/$*/clock_tree_$$corner.log,CORNER=$$corner) || failed="$$failed clock_tree_$$corner" ; \
	    $(call show_target,$(BUILD)/targets/$*/clock_tree_$$corner.log) ; \
	  done ; \
	fi ; \
	if [ $* = xbar ] ; then \
	  $(MAKE) --no-print-directory flat-timing > $(BUILD)/targets/$*/flat_timing.log 2>&1 || failed="$$failed flat_timing" ; \
	  grep -h -E '^(insertion delay|skew|flat timing)' $(BUILD)/flat_timing/func_*.rpt ; \
	  for corner in $(TARGET_CORNERS) ; do \
	    tag=$$(case $$corner in slow) echo SS ;; fast) echo FF ;; *) echo $$corner ;; esac) ; \
	    NETLISTS="$(flat_netlists)" SPEFS="$(call flat_spefs,$$tag)" CORNER=$$corner \
	      $(call run_pnr,tests/targets/boundary.tcl,$(BUILD)/targets/$*/boundary_$$corner.log) > /dev/null 2>&1 || failed="$$failed boundary_$$corner" ; \
	    $(call show_target,$(BUILD)/targets/$*/boundary_$$corner.log) ; \
	  done ; \
	  REPORTS="$(ir_reports)" tclsh tests/targets/ir_drop.tcl || failed="$$failed ir_drop" ; \
	fi ; \
	test -z "$$failed" || { echo "check-targets-$*: failed:$$failed" ; exit 1 ; }
	@echo "check-targets-$*: every target met"

# Each check must fail on its bad input. The clock tree case builds a tree in the session,
# which we do in the partitions alone.
expect_failure = { ! $(1) ; } && grep -q -E '$(3)' $(2) && echo "$(4): failed on its bad input, as it should"

check-targets-bad-%:
	@test -n "$(filter $*,$(LEVELS))" || { echo "no level $*" ; exit 1 ; }
	@mkdir -p $(BUILD)/targets/$*/bad
	@$(call expect_failure,$(call run_target,$*,slvt,$(BUILD)/targets/$*/bad/slvt.log,CASE=tests/cases/targets_slvt.tcl),\
	  $(BUILD)/targets/$*/bad/slvt.log,^slvt share: .*FAIL$$,slvt)
	@$(call expect_failure,$(call run_target,$*,hold_buffers,$(BUILD)/targets/$*/bad/hold_buffers.log,CASE=tests/cases/targets_hold.tcl),\
	  $(BUILD)/targets/$*/bad/hold_buffers.log,^hold buffer area: .*FAIL$$,hold_buffers)
	@$(if $(filter xbar,$*),true,$(call expect_failure,$(call run_target,$*,utilization,$(BUILD)/targets/$*/bad/utilization.log,CASE=tests/cases/targets_sparse.tcl),\
	  $(BUILD)/targets/$*/bad/utilization.log,^utilization: .*(FAIL|MISS),utilization))
	@$(if $(filter middle_stage,$*),true,$(call expect_failure,$(call run_target,$*,channels,$(BUILD)/targets/$*/bad/channels.log,CASE=tests/cases/targets_wide_channel.tcl),\
	  $(BUILD)/targets/$*/bad/channels.log,^widest plain channel: .*FAIL$$,channels))
	@$(if $(filter xbar,$*),true,$(call expect_failure,$(call run_target,$*,clock_tree,$(BUILD)/targets/$*/bad/clock_tree.log,CORNER=slow CASE=tests/cases/clock_slow_leaf.tcl),\
	  $(BUILD)/targets/$*/bad/clock_tree.log,^(insertion delay|skew) at slow: .*FAIL$$,clock_tree))
	@$(if $(filter xbar,$*),$(call expect_failure,REPORTS="$(foreach level,xbar port_group middle_stage,tests/cases/ir_drop_over/$(level).json)" tclsh tests/targets/ir_drop.tcl > $(BUILD)/targets/$*/bad/ir_drop.log,\
	  $(BUILD)/targets/$*/bad/ir_drop.log,^ir drop of .*FAIL$$,ir_drop),true)
	@$(if $(filter xbar,$*),$(call expect_failure,NETLISTS="$(flat_netlists)" SPEFS="$(call flat_spefs,SS)" CORNER=slow CASE=tests/cases/boundary_late_middle.tcl \
	  $(call run_pnr,tests/targets/boundary.tcl,$(BUILD)/targets/$*/bad/boundary.log) > /dev/null 2>&1,\
	  $(BUILD)/targets/$*/bad/boundary.log,^boundary registers at slow: .*FAIL$$,boundary),true)
	@echo "check-targets-bad-$*: every check failed on its bad input"

# The Makefile's own first target stays the default
.DEFAULT_GOAL :=

# Setup endpoints under 50 ps at SS by unit, on a level's final database and sign-off's SS
# parasitics: a report for the release, not a check
.PHONY: $(addprefix near-endpoints-,$(LEVELS))
$(addprefix near-endpoints-,$(LEVELS)): near-endpoints-%:
	@mkdir -p $(BUILD)/targets/$*
	LEVEL=$* DB_FILE=$(BUILD)/$*/5_eco.odb SPEF_FILE=$(SIGNOFF_OUT)/$*/parasitics/SS.spef \
	  REPORT=$(BUILD)/$*/reports/near_endpoints.rpt \
	  $(call run_pnr,tests/targets/near_endpoints.tcl,$(BUILD)/targets/$*/near_endpoints.log) > /dev/null
	@cat $(BUILD)/$*/reports/near_endpoints.rpt

# Spare groups within reach of every register, clock gate and SRAM pin, on a level's DEF
SPARE_STAGE ?= 2_place

run_spares = LEVEL=$(1) DEF_FILE=$(BUILD)/$(1)/$(SPARE_STAGE).def REPORT=$(BUILD)/$(1)/reports/$(2).rpt $(3) \
	$(call run_pnr,tests/spares/spare_check.tcl,$(BUILD)/$(1)/logs/$(2).log)

check-spares-%:
	@test -n "$(filter $*,$(LEVELS))" || { echo "no level $*" ; exit 1 ; }
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	@status=0 ; $(call run_spares,$*,spare_check) > /dev/null || status=1 ; \
	  $(call show_target,$(BUILD)/$*/logs/spare_check.log) ; exit $$status

# The check must fail once the group that alone reaches some register is removed
check-spares-bad-%:
	@test -n "$(filter $*,$(LEVELS))" || { echo "no level $*" ; exit 1 ; }
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	@$(call expect_failure,$(call run_spares,$*,spare_check_bad,CASE=tests/cases/spares_removed_group.tcl) > /dev/null,\
	  $(BUILD)/$*/logs/spare_check_bad.log,^FAIL: (register|clock gate|SRAM pin) .* from the nearest complete group,check-spares-bad-$*)
	@grep -h '^case: removed' $(BUILD)/$*/logs/spare_check_bad.log
