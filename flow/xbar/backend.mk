# Clock tree, routing and final files of the top, and flat timing across the levels
# The top's tree is balanced to the partitions' own trees, measured on their routed databases,
# so the tree stage also depends on those. Each stage reads the database of the one before it.

.PHONY: cts-xbar route-xbar finish-xbar eco-xbar flat-timing flat-timing-bad

XBAR_DIR        := $(BUILD)/xbar
empty           :=
space           := $(empty) $(empty)
comma           := ,
joined           = $(subst $(space),$(comma),$(strip $(1)))
xbar_stage_flow  = flow/common/platform.tcl flow/common/stage.tcl flow/common/extract.tcl flow/xbar/setup.tcl flow/xbar/views.tcl \
                   flow/xbar/$(1).tcl $(wildcard $(PNR_HOOK_DIR)/xbar/$(1).tcl)
partition_trees := $(foreach partition,$(PARTITIONS),$(wildcard $(BUILD)/$(partition)/final.odb \
                   $(foreach corner,$(BACKEND_CORNERS),$(BUILD)/$(partition)/final_$(corner).spef)))
xbar_run         = LEVEL=xbar BUILD_DIR=$(XBAR_DIR) PNR_HOOK_DIR=$(PNR_HOOK_DIR) SDC_FILE=$(call sdc_of,xbar)

# Clock tree
$(XBAR_DIR)/stamps/cts: FORCE $(XBAR_DIR)/2_place.odb
	$(call stamp,$(XBAR_DIR)/2_place.odb $(partition_trees) $(call sdc_of,xbar) $(wildcard constraints/*.tcl) \
	  $(call xbar_stage_flow,cts) flow/common/gates.tcl flow/xbar/partition_clock.tcl flow/common/clock_report.tcl tools/tools.mk,$(THREADS))

$(XBAR_DIR)/3_cts.odb: $(XBAR_DIR)/stamps/cts
	@mkdir -p $(XBAR_DIR)/reports $(XBAR_DIR)/logs
	for partition in $(PARTITIONS) ; do for corner in $(BACKEND_CORNERS) ; do \
	  report=$(XBAR_DIR)/reports/clock_inside_$${partition}_$$corner.rpt ; rm -f $$report ; \
	  if [ -f $(BUILD)/$$partition/final.odb ] ; then \
	    BUILD_DIR=$(XBAR_DIR) PARTITION=$$partition CORNER=$$corner REPORT=$$report \
	      $(call run_pnr,flow/xbar/partition_clock.tcl,$(XBAR_DIR)/logs/clock_inside_$${partition}_$$corner.log) > /dev/null || exit 1 ; \
	  fi ; \
	done ; done
	$(xbar_run) $(call run_pnr,flow/xbar/cts.tcl,$(XBAR_DIR)/logs/3_cts.log) > /dev/null
	$(call clock_reports,xbar,cts,$(XBAR_DIR)/3_cts.odb)

cts-xbar: $(XBAR_DIR)/3_cts.odb

# Routing
$(XBAR_DIR)/stamps/route: FORCE $(XBAR_DIR)/3_cts.odb
	$(call stamp,$(XBAR_DIR)/3_cts.odb $(call sdc_of,xbar) $(wildcard constraints/*.tcl) \
	  $(call xbar_stage_flow,route) flow/common/clock_report.tcl tools/tools.mk,$(THREADS))

$(XBAR_DIR)/4_route.odb: $(XBAR_DIR)/stamps/route
	$(xbar_run) $(call run_pnr,flow/xbar/route.tcl,$(XBAR_DIR)/logs/4_route.log) > /dev/null
	$(call clock_reports,xbar,route,$(XBAR_DIR)/4_route.odb,SPEF_FILE=$(XBAR_DIR)/4_route.spef)

route-xbar: $(XBAR_DIR)/4_route.odb

# Final files; the GDS takes in each partition's final GDS, which the partition's ECO stage writes
# last. The list is not a wildcard: read when make starts, it was empty on an empty build, and
# the top's GDS was merged without the partitions.
partition_gds := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds)

$(XBAR_DIR)/stamps/finish: FORCE $(XBAR_DIR)/4_route.odb $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/5_eco.odb)
	$(call stamp,$(XBAR_DIR)/4_route.odb $(partition_gds) $(call sdc_of,xbar) $(wildcard constraints/*.tcl) \
	  $(call xbar_stage_flow,finish) flow/xbar/gds_merge.py flow/xbar/picture.tcl tools/tools.mk,$(THREADS))

$(XBAR_DIR)/final.odb $(XBAR_DIR)/final.def $(XBAR_DIR)/final.v $(XBAR_DIR)/final.gds &: $(XBAR_DIR)/stamps/finish
	$(xbar_run) $(call run_pnr,flow/xbar/finish.tcl,$(XBAR_DIR)/logs/5_finish.log) > /dev/null
	$(KLAYOUT) -zz -r flow/xbar/gds_merge.py -rd def_file=$(XBAR_DIR)/final.def -rd gds_file=$(XBAR_DIR)/final.gds \
	  -rd views=$(call joined,$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views)) \
	  -rd partition_gds=$(call joined,$(partition_gds)) > $(XBAR_DIR)/logs/5_gds.log 2>&1
	LEVEL=xbar BUILD_DIR=$(XBAR_DIR) STAGE=final \
	  $(call run_view,flow/xbar/picture.tcl,$(XBAR_DIR)/logs/5_picture.log) > /dev/null

finish-xbar: $(XBAR_DIR)/final.gds

# ECO on the routed database and its extraction, which writes the finish stage's files again
$(XBAR_DIR)/stamps/eco: FORCE $(XBAR_DIR)/final.gds
	$(call stamp,$(XBAR_DIR)/4_route.odb $(XBAR_DIR)/4_route.spef $(XBAR_DIR)/stamps/finish $(call sdc_of,xbar) \
	  $(wildcard constraints/*.tcl) $(call xbar_stage_flow,eco) flow/common/eco_procs.tcl flow/common/recover.tcl flow/xbar/gds_merge.py flow/xbar/picture.tcl tools/tools.mk,$(THREADS))

$(XBAR_DIR)/5_eco.odb: $(XBAR_DIR)/stamps/eco
	$(xbar_run) $(call run_pnr,flow/xbar/eco.tcl,$(XBAR_DIR)/logs/6_eco.log) > /dev/null
	$(KLAYOUT) -zz -r flow/xbar/gds_merge.py -rd def_file=$(XBAR_DIR)/final.def -rd gds_file=$(XBAR_DIR)/final.gds \
	  -rd views=$(call joined,$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views)) \
	  -rd partition_gds=$(call joined,$(partition_gds)) > $(XBAR_DIR)/logs/6_gds.log 2>&1
	LEVEL=xbar BUILD_DIR=$(XBAR_DIR) STAGE=final \
	  $(call run_view,flow/xbar/picture.tcl,$(XBAR_DIR)/logs/6_picture.log) > /dev/null

eco-xbar: $(XBAR_DIR)/5_eco.odb

# Flat timing: every level's final netlist and parasitics, one session a corner and mode.
# FLAT_GROUP names the port group's layout folder, which all four copies take: the trial ECO's
# flat run sets it to the patched layout.
FLAT_DIR      ?= $(BUILD)/flat_timing
FLAT_GROUP    ?= $(BUILD)/port_group
FLAT_CORNERS  := slow fast
FLAT_MODES    := func shift
flat_netlists  = $(XBAR_DIR)/final.v $(FLAT_GROUP)/final.v $(BUILD)/middle_stage/final.v
flat_parasitics = $(XBAR_DIR)/final_$(1).spef \
	$(foreach group,0 1 2 3,u_group$(group)=$(FLAT_GROUP)/final_$(1).spef) \
	u_middle=$(BUILD)/middle_stage/final_$(1).spef
flat_run = NETLISTS="$(flat_netlists)" SPEFS="$(call flat_parasitics,$(1))" CORNER=$(1) MODE=$(2) \
	REPORT=$(FLAT_DIR)/$(2)_$(1).rpt $(3) $(call run_pnr,tests/flat_timing/flat_timing.tcl,$(FLAT_DIR)/$(2)_$(1).log)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed="" ; \
	for corner in $(FLAT_CORNERS) ; do for mode in $(FLAT_MODES) ; do \
	  $(call flat_run,$${corner},$${mode}) > /dev/null 2>&1 || failed="$$failed $${mode}_$$corner" ; \
	  cat $(FLAT_DIR)/$${mode}_$$corner.rpt 2> /dev/null || echo "flat timing $$mode $$corner: no report, see $(FLAT_DIR)/$${mode}_$$corner.log" ; \
	done ; done ; \
	test -z "$$failed" || { echo "flat-timing: failed:$$failed" ; exit 1 ; }
	@echo "flat-timing: every corner and mode met its limits"

# The flat run must fail on parasitics of the wrong instance: group 0's file read for the middle stage
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad
	@! NETLISTS="$(flat_netlists)" CORNER=slow MODE=func REPORT=$(FLAT_DIR)/bad/func_slow.rpt \
	  SPEFS="$(subst u_middle=$(BUILD)/middle_stage/final_slow.spef,u_middle=$(BUILD)/port_group/final_slow.spef,$(call flat_parasitics,slow))" \
	  $(call run_pnr,tests/flat_timing/flat_timing.tcl,$(FLAT_DIR)/bad/func_slow.log) > /dev/null 2>&1
	@grep -q '^FAIL: parasitics' $(FLAT_DIR)/bad/func_slow.log
	@echo "flat-timing-bad: the run failed on the middle stage read with a group's parasitics, as it should"

# Feed points
# The top's sign-off feeds its grid at the bump sites that the grid script writes, from the copy
# in signoff/, which must equal what the floorplan wrote. The bad case moves one feed point.
.PHONY: check-feed-points check-feed-points-bad
FEED_POINTS := signoff/xbar_feed_points.toml

check-feed-points: $(XBAR_DIR)/1_floorplan.odb
	cmp $(XBAR_DIR)/reports/power_sources.toml $(FEED_POINTS)
	@echo "check-feed-points: $(FEED_POINTS) holds the feed points of the floorplan"

check-feed-points-bad: $(XBAR_DIR)/1_floorplan.odb
	@mkdir -p $(XBAR_DIR)/reports/bad
	sed '0,/"M9", \([0-9.]*\), /s//"M9", 1\1, /' $(XBAR_DIR)/reports/power_sources.toml > $(XBAR_DIR)/reports/bad/power_sources.toml
	! cmp -s $(XBAR_DIR)/reports/bad/power_sources.toml $(FEED_POINTS)
	@echo "check-feed-points-bad: the check failed on a moved feed point, as it should"
