# Flat timing across the hierarchy

FLAT := $(BUILD)/flat-timing
FLAT_THREADS ?= 4
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
FLAT_SUMMARIES := $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.txt)

# Each level's final netlist and parasitics. The top's have no rule here, so the sessions
# stop until its routing has written them.
FLAT_INPUTS := $(CHANNEL)/final.v $(CHANNEL)/final.spef $(TOP)/final.v $(TOP)/final.spef
FLAT_ENV := MACRO_LIST=$(MACRO_LIST) FLAT_CHANNEL_NETLIST=$(CHANNEL)/final.v FLAT_CHANNEL_SPEF=$(CHANNEL)/final.spef \
            FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP)/final.spef

.PHONY: flat-timing test-check-flat

# four sessions, then the summaries against the pending list and each level's own figures
flat-timing: $(FLAT_SUMMARIES)
	python3 scripts/check_flat.py $(FLAT) --top-spef $(TOP)/final.spef \
	    --partition $(CHANNEL)/reports/final_summary.txt --top $(TOP)/reports/final_summary.txt

# One session per mode and corner, from names such as func_ss. The threads are set for
# these sessions alone, not for the stages that they depend on.
$(FLAT_SUMMARIES): private PNR_THREADS = $(FLAT_THREADS)
$(FLAT_SUMMARIES): $(FLAT)/%/summary.txt: $(FLAT_INPUTS) $(MACRO_LIST) flow/flat_timing.tcl \
                                          flow/dipper_siel.cfg.tcl constraints/dipper_siel.sdc
	mkdir -p $(@D)
	$(FLAT_ENV) SIGNOFF_MODE=$(firstword $(subst _, ,$*)) FLOW_CORNER=$(if $(filter %_ss,$*),SS,FF) FLAT_OUT=$(@D) \
	    $(call layout_stage,flow/flat_timing.tcl,$(FLAT)/$*.log)

# Run the sessions one after another, because each takes 1.7 GB and the threads above,
# and make -j would start all four at once.
$(FLAT)/func_ff/summary.txt: | $(FLAT)/func_ss/summary.txt
$(FLAT)/shift_ss/summary.txt: | $(FLAT)/func_ff/summary.txt
$(FLAT)/shift_ff/summary.txt: | $(FLAT)/shift_ss/summary.txt

# faulty summaries that the check must refuse
test-check-flat:
	mkdir -p $(FLAT)
	! python3 scripts/check_flat.py tests/cases/flat_bad --pending tests/cases/flat_bad/pending \
	    --top-spef $(TOP)/final.spef --partition tests/cases/flat_bad/no_partition_summary.txt \
	    2>&1 | tee $(FLAT)/check_flat_test.log
	grep -q "check_flat: 12 faults" $(FLAT)/check_flat_test.log
	grep -q "func SS setup is -12.0 ps and the pending list has no row" $(FLAT)/check_flat_test.log
	grep -q "func FF hold is met, so the row" $(FLAT)/check_flat_test.log
	grep -q "shift_ff/summary.txt is missing" $(FLAT)/check_flat_test.log
	grep -q "unparsed line" $(FLAT)/check_flat_test.log
	@echo "flat timing check refused tests/cases/flat_bad as it should"
