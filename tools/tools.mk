# Tools of the flow and their own flags

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck
VIEW_TOOL   := openroad

SYNTH_SCRIPT := tools/synth.tcl

# The platform's files: the machine's environment names them, and this is where they lie when
# it does not
FLOW_HOME ?= /opt/orfs/flow

# synthesis: $(call run_synth,LEVEL,OUT_DIR,SDC,FILES)
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(3) $(4)

# layout step: $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# extraction of a routed DEF (flow/common/extract.tcl), which the layout stages call: the layout
# tool's own extractor read the top's clock branches up to 2.8 fF lighter than OpenROAD's
export EXTRACT_COMMAND := $(VIEW_TOOL) -no_init -no_splash -threads 1 -exit

# picture of a DEF: the layout tool draws none
run_view = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit -log $(2) $(1)

# tool-only commands that a stage sources when present
PNR_HOOK_DIR := tools/hooks
