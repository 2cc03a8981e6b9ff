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

# ---------------------------------------------------------------------------
# Release 1.0, rebuilt from its own commit
# ---------------------------------------------------------------------------

# Release 1.0 is commit b7762d3. Its files are taken from git into build/release-1.0/src and
# built there by their own Makefile, so that nothing of a later commit enters the layout; the
# result must have the sha256 sums that release 1.0 recorded. The ECO of release 1.1 starts
# from the databases of this build. A clone that lacks the commit (a shallow one) fetches it
# from its remote first, and the command fails when it cannot.
# The commit and folders are set in the Makefile.

.PHONY: release-1.0 test-release-1.0-sums
release-1.0: $(RELEASE_1_0)/sums.ok

$(RELEASE_1_0_SRC)/Makefile:
	git cat-file -e $(RELEASE_1_0_COMMIT)^{commit} 2>/dev/null || git fetch --depth=1 origin $(RELEASE_1_0_COMMIT)
	git cat-file -e $(RELEASE_1_0_COMMIT)^{commit}
	rm -rf $(RELEASE_1_0_SRC) && mkdir -p $(RELEASE_1_0_SRC)
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_SRC)

$(RELEASE_1_0)/sums.ok: $(RELEASE_1_0_SRC)/Makefile flow/release_1_0.sha256
	$(MAKE) -C $(RELEASE_1_0_SRC) channel-final top-final
	cd $(RELEASE_1_0_SRC) && sha256sum -c $(CURDIR)/flow/release_1_0.sha256
	touch $@

# The sum check must refuse a file that differs from the record.
test-release-1.0-sums:
	mkdir -p $(BUILD)/flow-scratch/sums/build/dipper_channel $(BUILD)/flow-scratch/sums/build/dipper_siel
	echo changed > $(BUILD)/flow-scratch/sums/build/dipper_channel/final.gds
	echo changed > $(BUILD)/flow-scratch/sums/build/dipper_siel/final.def
	echo changed > $(BUILD)/flow-scratch/sums/build/dipper_siel/final.gds
	! (cd $(BUILD)/flow-scratch/sums && sha256sum -c $(CURDIR)/flow/release_1_0.sha256)
	@echo "release 1.0 sum check refused changed files as it should"
