SYNTH = gatesyn
PNR = laypnr

# Version lines, which go into every stage's stamp so a new tool redoes the stage.
synth_version = $(SYNTH) --version
pnr_version = $(PNR) --version

# $(call run_synth,STAGE_DIR): synthesis of $(DESIGN) with tools/synth.tcl, log in STAGE_DIR/synth.log.
run_synth = $(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }

# $(call run_pnr,SCRIPT,STAGE_DIR,LOG): one stage of the layout flow, log in STAGE_DIR/LOG.log.
run_pnr = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2)/$(3).log $(1) > /dev/null 2>&1 \
  || { tail -n 30 $(2)/$(3).log; exit 1; }

# Options of the router's own, which the layout scripts take from the environment.
# The tree builder spends skew on timing unless a limit bounds it.
cts_options = -max_skew $(CTS_MAX_SKEW)

include tools/eqcheck.mk
include tools/checks.mk
include tools/mutants.mk
