# Release: rebuild, sign-off and checks of both levels

RELEASE := $(BUILD)/release
SIGNOFF_JOBS ?= 14

.PHONY: signoff check-floorplan-final test-release

# Run every release step in turn, each with a log of its own, and go on after a failure so
# that the summary shows them all. Not for CI: the two sign-off runs alone take hours.
signoff:
	RELEASE_LOGS=$(RELEASE) SIGNOFF_JOBS=$(SIGNOFF_JOBS) MAKE="$(MAKE)" scripts/release_steps.sh

# partition utilization, channels between partitions and chains of both routed levels
check-floorplan-final: $(CHANNEL)/final.def $(TOP)/final.def $(VIEWS)/dipper_channel.lef
	tclsh scripts/check_floorplan.tcl dipper_channel $(CHANNEL)/final.def
	tclsh scripts/check_floorplan.tcl dipper_siel $(TOP)/final.def

# A short table of steps with one that fails and one that needs it, which the runner must
# report and count as failed.
test-release:
	mkdir -p $(RELEASE)-test
	! RELEASE_LOGS=$(RELEASE)-test RELEASE_STEPS="$$(cat tests/cases/release_bad/steps.txt)" \
	    scripts/release_steps.sh 2>&1 | tee $(RELEASE)-test/runner.log
	grep -qE "^release:   flow-check-bad +FAIL, exit 1$$" $(RELEASE)-test/runner.log
	grep -qE "^release:   after-bad +FAIL, not run: needs flow-check-bad$$" $(RELEASE)-test/runner.log
	grep -qE "^release:   missing-target +FAIL, exit 2$$" $(RELEASE)-test/runner.log
	grep -qx "release: 2 passed, 3 failed" $(RELEASE)-test/runner.log
	@echo "release runner counted the failed, unrunnable and skipped steps as it should"
