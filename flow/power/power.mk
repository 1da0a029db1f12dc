# Power accounting: where a level's sign-off power goes, what clock gates would save, and power on
# the bench's idle run
#
#   make power-breakdown-LEVEL [POWER_FROM=build/signoff/LEVEL] [POWER_DIR=build/power]
#       POWER_DIR/LEVEL/breakdown.txt from one level's sign-off folder (flow/power/breakdown.py):
#       sign-off's own figures, power by unit, and the clock network apart, with the flops' clock
#       pins from flow/power/clock_pins.tcl on sign-off's own libraries, database, parasitics and
#       activity.
#   make power-estimate [POWER_FROM_port_group=... POWER_FROM_middle_stage=... POWER_FROM_xbar=...]
#       POWER_DIR/estimate.txt: each candidate register group's clock gate estimated before layout
#       (flow/power/estimate.py), from the three levels' folders and their clock pin lists.
#   make power-breakdown-bad
#       Both scripts stop with a message on bad inputs: a missing folder, an unparsed line in
#       sign-off's power script and in its instance list, a report without a figure.
#   make power-idle-LEVEL
#       Sign-off's power check alone, on the testbench's idle run (signoff/LEVEL_idle.toml).
#
# The folder of these scripts, so that this file also serves with 'make -f' from another tree
# (release 1.1's worktree, say).
POWER_HOME   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
POWER_LEVELS := port_group middle_stage xbar
BUILD        ?= build
PYTHON       ?= python3
POWER_TOOL   ?= openroad
POWER_JOBS   ?= 8
POWER_DIR    ?= $(BUILD)/power
# Clock gate masters measured in the place of a level's gates, for the estimate: run r19's choices
POWER_GATE_MASTERS ?= ICGx5_ASAP7_75t_R ICGx5_ASAP7_75t_L
$(foreach level,$(POWER_LEVELS),$(eval POWER_FROM_$(level) ?= $(BUILD)/signoff/$(level)))

# The sign-off folder of one level: POWER_FROM, else POWER_FROM_LEVEL
power_from = $(if $(POWER_FROM),$(POWER_FROM),$(POWER_FROM_$(1)))

# $(call power_clock_pins,SIGNOFF_FOLDER,OUT_FOLDER): fails unless the script finished
power_clock_pins = { mkdir -p $(2) && \
	  POWER_DIR=$(1) OUT_FILE=$(2)/clock_pins.tsv GATE_MASTERS="$(POWER_GATE_MASTERS)" \
	  $(POWER_TOOL) -no_init -no_splash -threads 1 -exit $(POWER_HOME)/clock_pins.tcl > $(2)/clock_pins.log 2>&1 ; \
	  status=$$? ; grep -E '^(Error|CLOCK PINS)' $(2)/clock_pins.log ; \
	  test $$status -eq 0 && grep -q '^CLOCK PINS FINISHED' $(2)/clock_pins.log ; }

define power_rules
.PHONY: power-breakdown-$(1) power-idle-$(1)

power-breakdown-$(1):
	@test -f $(call power_from,$(1))/report.json || { echo "power-breakdown-$(1): no sign-off folder at $(call power_from,$(1))" ; exit 1 ; }
	$$(call power_clock_pins,$(call power_from,$(1)),$(POWER_DIR)/$(1))
	$(PYTHON) $(POWER_HOME)/breakdown.py --level $(1) --signoff $(call power_from,$(1)) \
	  --clock-pins $(POWER_DIR)/$(1)/clock_pins.tsv --out $(POWER_DIR)/$(1)/breakdown.txt --csv $(POWER_DIR)/$(1)/breakdown.csv
	@cat $(POWER_DIR)/$(1)/breakdown.txt

power-idle-$(1):
	signoff run signoff/$(1)_idle.toml --only power -j $(POWER_JOBS) --out $(BUILD)/signoff/$(1)_idle
endef

$(foreach level,$(POWER_LEVELS),$(eval $(call power_rules,$(level))))

.PHONY: power-estimate
power-estimate:
	@for level in $(POWER_LEVELS) ; do test -f $(POWER_DIR)/$$level/clock_pins.tsv || \
	  { echo "power-estimate: no $(POWER_DIR)/$$level/clock_pins.tsv; run make power-breakdown-$$level first" ; exit 1 ; } ; done
	$(PYTHON) $(POWER_HOME)/estimate.py \
	  $(foreach level,$(POWER_LEVELS),--level $(level) $(POWER_FROM_$(level)) $(POWER_DIR)/$(level)/clock_pins.tsv) \
	  --out $(POWER_DIR)/estimate.txt --csv $(POWER_DIR)/estimate.csv

# Bad inputs, from the port group's sign-off folder: each script must stop with its message.
POWER_BAD := $(POWER_DIR)/bad
.PHONY: power-breakdown-bad
power-breakdown-bad:
	@test -f $(POWER_FROM_port_group)/report.json || { echo "power-breakdown-bad: no sign-off folder at $(POWER_FROM_port_group)" ; exit 1 ; }
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/line/power $(POWER_BAD)/figure/power
	@echo "-- clock_pins.tcl on a missing folder"
	! $(call power_clock_pins,$(POWER_BAD)/none,$(POWER_BAD)/none_out)
	grep -q '^Error: no sign-off power script at' $(POWER_BAD)/none_out/clock_pins.log
	@echo "-- clock_pins.tcl on sign-off's power script with its database line changed"
	cp $(POWER_FROM_port_group)/report.json $(POWER_BAD)/line/
	sed 's/^set ::so::odb .*/set ::so::odb [file join layout final.odb]/' $(POWER_FROM_port_group)/power/power.tcl > $(POWER_BAD)/line/power/power.tcl
	! $(call power_clock_pins,$(POWER_BAD)/line,$(POWER_BAD)/line_out)
	grep -q '^Error: .*power.tcl line [0-9]*: unparsed line' $(POWER_BAD)/line_out/clock_pins.log
	@echo "-- breakdown.py on an instance list whose third line lost its total"
	sed '3s/\t[^\t]*$$//' $(POWER_FROM_port_group)/power/instances.tsv > $(POWER_BAD)/line/power/instances.tsv
	! $(PYTHON) $(POWER_HOME)/breakdown.py --level port_group --signoff $(POWER_BAD)/line \
	  --clock-pins $(POWER_DIR)/port_group/clock_pins.tsv --out $(POWER_BAD)/line.txt 2> $(POWER_BAD)/line.log
	cat $(POWER_BAD)/line.log
	grep -q 'instances.tsv line 3: unparsed line' $(POWER_BAD)/line.log
	@echo "-- breakdown.py on a report without clock_power_mw"
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_FROM_port_group)/report.json $(POWER_BAD)/figure/report.json
	! $(PYTHON) $(POWER_HOME)/breakdown.py --level port_group --signoff $(POWER_BAD)/figure \
	  --clock-pins $(POWER_DIR)/port_group/clock_pins.tsv --out $(POWER_BAD)/figure.txt 2> $(POWER_BAD)/figure.log
	cat $(POWER_BAD)/figure.log
	grep -q 'has no figure clock_power_mw' $(POWER_BAD)/figure.log
	@echo "power-breakdown-bad: both scripts stopped on each bad input, as they should"
