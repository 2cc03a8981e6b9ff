# Tool commands

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# $(call synthesize,TOP,OUT_DIR,SDC,BLACK_BOXES,RTL_FILES), each black box as MODULE=SLOW_LIBERTY
synthesize = SIGNOFF_MODE=layout gatesyn tools/synth.tcl $(1) $(2) $(3) $(MACRO_LIST) $(SYNTH_THREADS) "$(4)" $(5) 2>&1 | tee $(2)/synth.log

# $(call layout_stage,SCRIPT,LOG)
layout_stage = laypnr -no_splash -threads $(PNR_THREADS) -exit $(1) 2>&1 | tee $(2)

# extra options and steps of the layout tool, read by the stages after placement
LAYOUT_HOOKS := tools/layout_hooks.tcl

EQ_THREADS ?= 4
SIM_THREADS ?= 2

# How an x of the reference counts, by design. The top's record gates read their three-entry
# FIFO past its end, which the reference writes as x, and the netlist may hold anything there.
EQ_GOLDEN_X_dipper_channel := free
EQ_GOLDEN_X_dipper_siel := dont_care

# $(call equivalence,TOP,ODB,WORK_DIR,BLACK_BOXES,CLOCKS,SCAN_ENABLE,SCAN_OUT,SOURCES,RESETS), each reset as PORT=LEVEL
equivalence = mkdir -p $(3) && tools/equivalence.sh --top $(1) --odb $(2) --work $(3) \
    --golden-x $(or $(EQ_GOLDEN_X_$(1)),free) $(addprefix --blackbox ,$(4)) $(addprefix --clock ,$(5)) \
    $(if $(6),--scan-enable $(6)) $(if $(7),--scan-out $(7)) $(addprefix --reset ,$(9)) \
    --threads $(EQ_THREADS) -- $(8) 2>&1 | tee $(3).log

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) 2>&1 | tee $(4)

# The notch check of flow/notch_drc.tcl run in laypnr on the small good layout, whose pins end
# on the notch edges with nothing beyond them. laypnr's checker reads the notch as an
# obstruction and marks each of the four pins with a short and an end-of-line spacing against
# it, as it marks the 268 notch pins of the top (536 markers). OpenROAD's checker passes the
# same layout (test-check-notch).
.PHONY: test-notch-router
test-notch-router: test-check-notch
	! NOTCH_DEF=$(NOTCH)/cases/good.def NOTCH_OUT=$(NOTCH)/cases/router NOTCH_PINS=4 \
	    laypnr -no_splash -threads 1 -exit flow/notch_drc.tcl > $(NOTCH)/cases/router.log 2>&1
	grep -q "notch_drc: FAIL, 8 markers along the notch" $(NOTCH)/cases/router.log
	test "$$(cat $(NOTCH)/cases/router/notch_drc_*.rpt | grep -c '^violation type: Short$$')" = 4
	test "$$(cat $(NOTCH)/cases/router/notch_drc_*.rpt | grep -c '^violation type: Lef58SpacingEndOfLine$$')" = 4
	test "$$(cat $(NOTCH)/cases/router/notch_drc_*.rpt | grep -c 'obstruction:')" = 8
	@echo "laypnr's checker marked each notch pin of the small layout with a short and an end-of-line spacing"
