# TOOLS
# Synthesis, place and route, simulation and equivalence, each behind a
# tool-neutral variable that the flow's make rules use.
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
VIEWER  ?= openroad
EXTRACTOR ?= openroad
THREADS ?= 4

# HOW EACH IS CALLED
# $(call synth_run,LEVEL,SDC,OUT_DIR)
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS)

# $(call pnr_run,SCRIPT,LOG): the stage script reads LEVEL, BUILD_DIR and
# SDC_FILE from the environment. Routed stages start EXTRACTOR themselves on
# their DEF (flow/extract.tcl), for the parasitics that sign-off extracts.
pnr_run = EXTRACTOR=$(EXTRACTOR) $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call view_run,SCRIPT,LOG): pictures, from DEF.
view_run = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash $(1) > $(2) 2>&1

# $(call equiv_run,LEVEL,NETLIST,WORK_DIR,STAGES_DIR)
equiv_run = tools/equiv.sh $(1) $(2) $(3) $(4)

# Version lines for run records.
tool_versions = { $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; } 2>&1
