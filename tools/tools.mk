# Tool commands

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# $(call synthesize,TOP,OUT_DIR,SDC,BLACK_BOXES,RTL_FILES), each black box as MODULE=SLOW_LIBERTY
synthesize = SIGNOFF_MODE=layout gatesyn tools/synth.tcl $(1) $(2) $(3) $(MACRO_LIST) $(SYNTH_THREADS) "$(4)" $(5) 2>&1 | tee $(2)/synth.log

# $(call layout_stage,SCRIPT,LOG)
layout_stage = laypnr -no_splash -threads $(PNR_THREADS) -exit $(1) 2>&1 | tee $(2)
