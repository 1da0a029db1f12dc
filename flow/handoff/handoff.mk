# Hand-off views of the slice for chip integration, and their read-back

.PHONY: handoff handoff-readback handoff-readback-bad handoff-budgets-bad

HANDOFF_DIR      := $(BUILD)/handoff
READBACK_DIR     := $(HANDOFF_DIR)/readback
HANDOFF_LEVELS   := xbar $(PARTITIONS)
HANDOFF_CORNERS  := slow typical fast
READBACK_CORNERS := slow typical fast
HANDOFF_MODES    := func shift

# Results of the layout that the views are taken from; from a clean checkout they bring in the
# whole flow
HANDOFF_LAYOUT := $(XBAR_DIR)/5_eco.odb $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/5_eco.odb \
                  $(call views_of,$(partition)))
FLAT_REPORTS   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

$(FLAT_REPORTS) &: $(HANDOFF_LAYOUT) tests/flat_timing/flat_timing.tcl $(wildcard constraints/xbar_*.sdc constraints/*.tcl)
	$(MAKE) flat-timing

HANDOFF_VIEWS := $(HANDOFF_DIR)/xbar.gds $(HANDOFF_DIR)/xbar.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xbar_$(corner).lib) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READBACK_CORNERS),$(HANDOFF_DIR)/xbar_$(mode)_$(corner).sdc)) \
	$(HANDOFF_DIR)/budgets.rst $(HANDOFF_DIR)/spares.rst $(HANDOFF_DIR)/spares.csv

# The read-back ends the hand-off; it runs here as a recipe rather than a second make, which
# would not see the options of this one
handoff: $(HANDOFF_DIR)/manifest.txt $(READBACK_DIR)/gds.txt
	$(call readback,$(HANDOFF_DIR)/xbar.lef,$(HANDOFF_DIR)/xbar,$(READBACK_DIR))

# Manifest: rewritten at every run, since the commit may change while the views do not
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.py FORCE
	$(PYTHON) flow/handoff/manifest.py $@ $(HANDOFF_VIEWS)

# GDS, netlists and parasitics as the layout wrote them
$(HANDOFF_DIR)/xbar.gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	cp $(XBAR_DIR)/final.gds $@

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).v): $(HANDOFF_DIR)/%.v: $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	cp $(BUILD)/$*/final.v $@

define handoff_spef_rule
$(HANDOFF_DIR)/$(1)_$(2).spef: $(HANDOFF_LAYOUT)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final_$(2).spef $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# LEF
$(HANDOFF_DIR)/xbar.lef: $(HANDOFF_LAYOUT) flow/handoff/lef.tcl
	@mkdir -p $(@D)/logs
	DB_FILE=$(XBAR_DIR)/final.odb LEF=$@ $(call run_pnr,flow/handoff/lef.tcl,$(HANDOFF_DIR)/logs/lef.log) > /dev/null

# Liberty, one corner a session, from the flat netlist and every level's parasitics
define handoff_liberty_rule
$(HANDOFF_DIR)/xbar_$(1).lib: $(HANDOFF_LAYOUT) flow/handoff/liberty.tcl flow/handoff/model.sdc constraints/common.tcl
	@mkdir -p $$(@D)/logs
	NETLISTS="$(flat_netlists)" SPEFS="$(call flat_parasitics,$(1))" CORNER=$(1) LIBERTY=$$@ \
	  $$(call run_pnr,flow/handoff/liberty.tcl,$(HANDOFF_DIR)/logs/liberty_$(1).log) > /dev/null
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(corner))))

# Flat figures of the ports, which the constraints take their clock arrivals from and the
# read-back compares against
define handoff_flat_rule
$(HANDOFF_DIR)/flat/$(1)_$(2).txt: $(HANDOFF_LAYOUT) flow/handoff/flat_figures.tcl flow/handoff/ports.tcl \
    constraints/xbar_$(1).sdc constraints/common.tcl tests/flat_timing/sram_derate.tcl
	@mkdir -p $$(@D)
	NETLISTS="$(flat_netlists)" SPEFS="$(call flat_parasitics,$(2))" CORNER=$(2) MODE=$(1) FIGURES=$$@ \
	  $$(call run_pnr,flow/handoff/flat_figures.tcl,$(HANDOFF_DIR)/flat/$(1)_$(2).log) > /dev/null

$(HANDOFF_DIR)/xbar_$(1)_$(2).sdc: $(HANDOFF_DIR)/flat/$(1)_$(2).txt flow/handoff/sdc.tcl flow/handoff/constraints_reader.tcl
	tclsh flow/handoff/sdc.tcl $(1) $(2) $$< $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READBACK_CORNERS),$(eval $(call handoff_flat_rule,$(mode),$(corner)))))

# Spare cells and spare ports of every level, from the final DEFs and the placement's lists
$(HANDOFF_DIR)/spares.rst $(HANDOFF_DIR)/spares.csv &: $(HANDOFF_LAYOUT) flow/handoff/spares.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/spares.py --top $(XBAR_DIR)/final.def $(XBAR_DIR)/reports/spares.rpt \
	  $(foreach partition,$(PARTITIONS),--level $(partition) $(BUILD)/$(partition)/final.def $(BUILD)/$(partition)/reports/spares.rpt) \
	  --csv $(HANDOFF_DIR)/spares.csv --rst $(HANDOFF_DIR)/spares.rst

# Budgets and clock latency
$(HANDOFF_DIR)/budgets.rst: $(FLAT_DIR)/func_slow.rpt $(FLAT_DIR)/func_fast.rpt flow/handoff/budgets.tcl \
    flow/handoff/constraints_reader.tcl $(wildcard constraints/*_func.sdc constraints/*.tcl)
	@mkdir -p $(@D)
	tclsh flow/handoff/budgets.tcl $(FLAT_DIR)/func_slow.rpt $(FLAT_DIR)/func_fast.rpt $@

# GDS as an integrator gets it
$(READBACK_DIR)/gds.txt: $(HANDOFF_DIR)/xbar.gds flow/handoff/gds_check.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/handoff/gds_check.py -rd gds_file=$< -rd result=$@ > $(READBACK_DIR)/gds.log 2>&1

# Read-back: $(call readback,LEF,LIBERTY_PREFIX,OUT_DIR); the figures of each mode and corner, then the report
readback = mkdir -p $(3) && \
	$(PYTHON) flow/handoff/wrapper.py $(1) xbar $(3)/xbar_wrapper.v && \
	for corner in $(READBACK_CORNERS) ; do for mode in $(HANDOFF_MODES) ; do \
	  CORNER=$$corner MODE=$$mode LEF=$(1) LIBERTY=$(2)_$$corner.lib WRAPPER=$(3)/xbar_wrapper.v \
	    SDC=$(HANDOFF_DIR)/xbar_$${mode}_$$corner.sdc FIGURES=$(3)/$${mode}_$$corner.txt \
	    $(call run_pnr,flow/handoff/readback.tcl,$(3)/$${mode}_$$corner.log) > /dev/null || exit 1 ; \
	done ; done && \
	$(PYTHON) flow/handoff/readback_report.py --lef $(1) --def $(XBAR_DIR)/final.def --gds $(READBACK_DIR)/gds.txt \
	  --out $(3)/readback.rst \
	  $(foreach corner,$(READBACK_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	    --case $(mode):$(corner):$(HANDOFF_DIR)/flat/$(mode)_$(corner).txt:$(3)/$(mode)_$(corner).txt))

handoff-readback: $(HANDOFF_VIEWS) $(READBACK_DIR)/gds.txt
	$(call readback,$(HANDOFF_DIR)/xbar.lef,$(HANDOFF_DIR)/xbar,$(READBACK_DIR))

# The read-back must fail on a LEF with one pin moved by a track, on one whose M5 obstruction
# reaches 23 nm past the south edge, on a Liberty with one clock-to-output arc 60 ps late, and on
# a GDS whose middle stage is empty
handoff-readback-bad: $(HANDOFF_VIEWS) $(READBACK_DIR)/gds.txt
	@mkdir -p $(HANDOFF_DIR)/bad
	$(PYTHON) tests/cases/handoff_moved_pin.py $(HANDOFF_DIR)/xbar.lef $(HANDOFF_DIR)/bad/xbar.lef
	for corner in $(READBACK_CORNERS) ; do \
	  cp $(HANDOFF_DIR)/xbar_$$corner.lib $(HANDOFF_DIR)/bad/xbar_$$corner.lib || exit 1 ; done
	! ( $(call readback,$(HANDOFF_DIR)/bad/xbar.lef,$(HANDOFF_DIR)/bad/xbar,$(HANDOFF_DIR)/bad/moved_pin) ) \
	  > $(HANDOFF_DIR)/bad/moved_pin.log 2>&1
	grep -q '^FAIL: pin ing_valid\[3\]: LEF shapes' $(HANDOFF_DIR)/bad/moved_pin.log
	$(PYTHON) tests/cases/handoff_obstruction_past_edge.py $(HANDOFF_DIR)/xbar.lef $(HANDOFF_DIR)/bad/xbar.lef
	! ( $(call readback,$(HANDOFF_DIR)/bad/xbar.lef,$(HANDOFF_DIR)/bad/xbar,$(HANDOFF_DIR)/bad/past_edge) ) \
	  > $(HANDOFF_DIR)/bad/past_edge.log 2>&1
	grep -q '^FAIL: pin clk: an obstruction on M5 covers its access' $(HANDOFF_DIR)/bad/past_edge.log
	for corner in $(READBACK_CORNERS) ; do \
	  $(PYTHON) tests/cases/handoff_late_arc.py $(HANDOFF_DIR)/xbar_$$corner.lib $(HANDOFF_DIR)/bad/xbar_$$corner.lib || exit 1 ; done
	! ( $(call readback,$(HANDOFF_DIR)/xbar.lef,$(HANDOFF_DIR)/bad/xbar,$(HANDOFF_DIR)/bad/late_arc) ) \
	  > $(HANDOFF_DIR)/bad/late_arc.log 2>&1
	grep -q '^FAIL: func slow: qm_wr_valid\[0\] out_max' $(HANDOFF_DIR)/bad/late_arc.log
	$(KLAYOUT) -zz -r tests/cases/handoff_empty_middle.py -rd gds_file=$(HANDOFF_DIR)/xbar.gds \
	  -rd out_file=$(HANDOFF_DIR)/bad/xbar.gds > $(HANDOFF_DIR)/bad/empty_middle.log 2>&1
	$(KLAYOUT) -zz -r flow/handoff/gds_check.py -rd gds_file=$(HANDOFF_DIR)/bad/xbar.gds \
	  -rd result=$(HANDOFF_DIR)/bad/gds.txt >> $(HANDOFF_DIR)/bad/empty_middle.log 2>&1
	grep -q '^FAIL: gds: cell middle_stage is empty' $(HANDOFF_DIR)/bad/gds.txt
	rm -f $(HANDOFF_DIR)/bad/xbar.gds
	@echo "handoff-readback-bad: the read-back failed on the moved pin, the obstruction past the edge, the late arc and the empty middle stage, as it should"

# The table must fail on a flat timing report cut short, rather than give a latency of 0
handoff-budgets-bad: $(FLAT_DIR)/func_slow.rpt $(FLAT_DIR)/func_fast.rpt
	@mkdir -p $(HANDOFF_DIR)/bad
	head -n 14 $(FLAT_DIR)/func_slow.rpt > $(HANDOFF_DIR)/bad/func_slow.rpt
	! tclsh flow/handoff/budgets.tcl $(HANDOFF_DIR)/bad/func_slow.rpt $(FLAT_DIR)/func_fast.rpt \
	  $(HANDOFF_DIR)/bad/budgets.rst > $(HANDOFF_DIR)/bad/budgets.log 2>&1
	grep -q 'is incomplete: it has no verdict' $(HANDOFF_DIR)/bad/budgets.log
	test ! -e $(HANDOFF_DIR)/bad/budgets.rst
	@echo "handoff-budgets-bad: the table failed on the report cut short, as it should"

# Pins of every level against its routed DEF and against release 1.0's list (tests/release_pins):
# the slice's pins and outline unchanged; a partition's on their edges and layers, which the top is
# laid out anew with, and added to only by its spare ports
PINS_DIR     := $(BUILD)/pins
pins_lef_of   = $(if $(filter xbar,$(1)),$(HANDOFF_DIR)/xbar.lef,$(BUILD)/$(1)/views/$(1).lef)
pins_new_of   = $(if $(filter xbar,$(1)),,spare_(in|out)\[[0-3]\])
pins_check    = $(PYTHON) flow/handoff/pins_check.py check --level $(1) --lef $(2) --def $(BUILD)/$(1)/final.def \
	--reference tests/release_pins/$(1).txt --new '$(call pins_new_of,$(1))' \
	$(if $(filter xbar,$(1)),,--partition) --out $(3)

.PHONY: $(addprefix check-pins-,$(LEVELS)) check-pins-bad
$(addprefix check-pins-,$(LEVELS)): check-pins-%: FORCE
	@mkdir -p $(PINS_DIR)
	@$(if $(filter xbar,$*),$(MAKE) --no-print-directory $(HANDOFF_DIR)/xbar.lef > /dev/null,true)
	$(call pins_check,$*,$(call pins_lef_of,$*),$(PINS_DIR)/$*.rst)

# The check must fail on a port group LEF with one pin moved by a track, and on the slice against
# release 1.0's list with one pin moved by a track
check-pins-bad: $(HANDOFF_DIR)/xbar.lef
	@mkdir -p $(PINS_DIR)/bad
	$(PYTHON) tests/cases/handoff_moved_pin.py $(call pins_lef_of,port_group) $(PINS_DIR)/bad/port_group.lef
	! $(call pins_check,port_group,$(PINS_DIR)/bad/port_group.lef,$(PINS_DIR)/bad/port_group.rst) \
	  > $(PINS_DIR)/bad/port_group.log 2>&1
	grep -q '^FAIL: pin ing_valid\[3\]: LEF shapes' $(PINS_DIR)/bad/port_group.log
	$(PYTHON) tests/cases/release_pins_moved.py tests/release_pins/xbar.txt $(PINS_DIR)/bad/release_pins.txt
	! $(PYTHON) flow/handoff/pins_check.py check --level xbar --lef $(HANDOFF_DIR)/xbar.lef \
	  --def $(XBAR_DIR)/final.def --reference $(PINS_DIR)/bad/release_pins.txt \
	  --out $(PINS_DIR)/bad/release.rst > $(PINS_DIR)/bad/release.log 2>&1
	grep -q '^FAIL: pin ing_valid\[3\]: shapes differs from release 1.0' $(PINS_DIR)/bad/release.log
	@echo "check-pins-bad: the check failed on the moved pin and on a release list with a pin moved, as it should"
