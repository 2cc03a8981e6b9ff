# Netlist simulations: scan shift and reset

NETLIST_SIM := $(BUILD)/netlist-sim
NETLIST_CASES := $(NETLIST_SIM)/cases
NETLIST_SIM_SEED ?= 1
NETLIST_SIM_TIMEOUT ?= 600

# The top moves to its routed netlist once that is written. Until then, give the placed one:
# make top-placed-netlist, then TOP_NETLIST=build/netlist-sim/top/placed.v.
CHANNEL_NETLIST ?= $(BUILD)/dipper_channel/final.v
TOP_NETLIST ?= $(BUILD)/dipper_siel/final.v
# The chains are those that the scan stitch of release 1.0 wrote, since the ECO of release 1.1
# keeps them and adds only flops outside them.
CHANNEL_SCAN_CHAINS ?= $(RELEASE_1_0_BUILD)/dipper_channel/scan_chains.txt
TOP_SCAN_CHAINS ?= $(RELEASE_1_0_BUILD)/dipper_siel/scan_chains.txt
TOP_PLACED_DB ?= $(RELEASE_1_0_BUILD)/dipper_siel/5_detail_place.odb

SCAN_CHANNEL_RUN ?= $(NETLIST_SIM)/scan-channel
SCAN_TOP_RUN ?= $(NETLIST_SIM)/scan-top
RESET_CHANNEL_RTL_RUN ?= $(NETLIST_SIM)/reset-channel-rtl
RESET_TOP_RTL_RUN ?= $(NETLIST_SIM)/reset-top-rtl
RESET_CHANNEL_NETLIST_RUN ?= $(NETLIST_SIM)/reset-channel-netlist
RESET_TOP_NETLIST_RUN ?= $(NETLIST_SIM)/reset-top-netlist

NETLIST_CELLS := -f tests/netlist/cells.f
NETLIST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
RESET_RTL_MODELS := -y rtl -y models tests/unit/dipper_cell_models.sv

.PHONY: top-placed-netlist scan-shift-channel scan-shift-top reset-sim reset-sim-rtl reset-sim-netlist \
        reset-sim-channel-rtl reset-sim-top-rtl reset-sim-channel-netlist reset-sim-top-netlist \
        test-netlist-checks

# Inputs are checked by hand instead of listed as prerequisites, so that a simulation never
# starts a layout stage again when a flow script is newer than its database.
# $(call need_file,FILE,WHAT)
need_file = test -s $(1) || { echo "$(2): FAIL, no $(1)"; exit 1; }

# The kit's simulation models come in RVT alone, so the copy for simulation names each cell
# by its RVT twin, which has the same function.
# $(call simulation_netlist,NETLIST,COPY)
simulation_netlist = sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2)

# $(call run_simulation,RUN_DIR,TESTBENCH,FILES,PASS_LINE)
define run_simulation
printf '%s\n' $(3) > $(1)/files.f
timeout $(NETLIST_SIM_TIMEOUT) $(call simulate,$(1)/files.f,$(2),$(NETLIST_SIM_SEED),$(1)/simulation.log)
@grep -qx "$(4)" $(1)/simulation.log || { echo "$(2): FAIL, no line '$(4)' in $(1)/simulation.log"; exit 1; }
endef

# Trace the chains in the netlist and keep going, so that the simulation also runs on a netlist
# whose structure is already refused. The verdict comes after both.
# $(call trace_chains,RUN_DIR,OPTIONS)
define trace_chains
status=0; python3 tests/netlist/scan_chains.py trace $(2) > $(1)/trace.log 2>&1 || status=$$?; \
    cat $(1)/trace.log; echo $$status > $(1)/trace.status
endef

# $(call scan_verdict,RUN_DIR,LEVEL)
define scan_verdict
@test "$$(cat $(1)/trace.status)" = 0 || { echo "scan shift: $(2) FAIL, the netlist's chains differ from the flow's lists"; exit 1; }
@echo "scan shift: $(2) PASS, log $(1)/simulation.log"
endef

# placed top netlist, until the routed one exists
top-placed-netlist: PNR_THREADS = 2
top-placed-netlist:
	@$(call need_file,$(TOP_PLACED_DB),top-placed-netlist)
	mkdir -p $(NETLIST_SIM)/top
	NETLIST_DB=$(TOP_PLACED_DB) NETLIST_FILE=$(NETLIST_SIM)/top/placed.v \
	    $(call layout_stage,tests/netlist/write_netlist.tcl,$(NETLIST_SIM)/top/placed.log)
	@$(call need_file,$(NETLIST_SIM)/top/placed.v,top-placed-netlist)

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

scan-shift-channel:
	@echo "scan shift: partition netlist $(CHANNEL_NETLIST)"
	@$(call need_file,$(CHANNEL_NETLIST),scan-shift-channel)
	@$(call need_file,$(CHANNEL_SCAN_CHAINS),scan-shift-channel)
	rm -rf $(SCAN_CHANNEL_RUN) && mkdir -p $(SCAN_CHANNEL_RUN)
	$(call simulation_netlist,$(CHANNEL_NETLIST),$(SCAN_CHANNEL_RUN)/dipper_channel.v)
	python3 tests/netlist/scan_chains.py expect --level channel --partition-chains $(CHANNEL_SCAN_CHAINS) \
	    --out $(SCAN_CHANNEL_RUN)/scan_expect.sv
	$(call trace_chains,$(SCAN_CHANNEL_RUN),--level channel --partition-chains $(CHANNEL_SCAN_CHAINS) \
	    --netlist $(SCAN_CHANNEL_RUN)/dipper_channel.v)
	$(call run_simulation,$(SCAN_CHANNEL_RUN),scan_shift_channel_tb,$(NETLIST_CELLS) \
	    $(SCAN_CHANNEL_RUN)/scan_expect.sv tests/netlist/scan_shift_checker.sv $(SCAN_CHANNEL_RUN)/dipper_channel.v \
	    tests/netlist/scan_shift_channel_tb.sv,scan shift PASS)
	$(call scan_verdict,$(SCAN_CHANNEL_RUN),partition)

scan-shift-top:
	@echo "scan shift: top netlist $(TOP_NETLIST), partition netlist $(CHANNEL_NETLIST)"
	@$(call need_file,$(TOP_NETLIST),scan-shift-top)
	@$(call need_file,$(CHANNEL_NETLIST),scan-shift-top)
	@$(call need_file,$(CHANNEL_SCAN_CHAINS),scan-shift-top)
	@$(call need_file,$(TOP_SCAN_CHAINS),scan-shift-top)
	rm -rf $(SCAN_TOP_RUN) && mkdir -p $(SCAN_TOP_RUN)
	$(call simulation_netlist,$(TOP_NETLIST),$(SCAN_TOP_RUN)/dipper_siel.v)
	$(call simulation_netlist,$(CHANNEL_NETLIST),$(SCAN_TOP_RUN)/dipper_channel.v)
	python3 tests/netlist/scan_chains.py expect --level top --partition-chains $(CHANNEL_SCAN_CHAINS) \
	    --top-chains $(TOP_SCAN_CHAINS) --out $(SCAN_TOP_RUN)/scan_expect.sv
	$(call trace_chains,$(SCAN_TOP_RUN),--level top --partition-chains $(CHANNEL_SCAN_CHAINS) \
	    --top-chains $(TOP_SCAN_CHAINS) --netlist $(SCAN_TOP_RUN)/dipper_siel.v \
	    --partition-netlist $(SCAN_TOP_RUN)/dipper_channel.v)
	$(call run_simulation,$(SCAN_TOP_RUN),scan_shift_top_tb,$(NETLIST_CELLS) \
	    $(SCAN_TOP_RUN)/scan_expect.sv tests/netlist/scan_shift_checker.sv $(SCAN_TOP_RUN)/dipper_channel.v \
	    $(SCAN_TOP_RUN)/dipper_siel.v tests/netlist/scan_shift_top_tb.sv,scan shift PASS)
	$(call scan_verdict,$(SCAN_TOP_RUN),top)

# ---------------------------------------------------------------------------
# Reset from X
# ---------------------------------------------------------------------------

reset-sim: reset-sim-rtl reset-sim-netlist
reset-sim-rtl: reset-sim-channel-rtl reset-sim-top-rtl
reset-sim-netlist: reset-sim-channel-netlist reset-sim-top-netlist

reset-sim-channel-rtl:
	@test -n "$(CHANNEL_RTL)" || { echo "reset-sim-channel-rtl: FAIL, no RTL files for dipper_channel"; exit 1; }
	@echo "reset: partition RTL"
	rm -rf $(RESET_CHANNEL_RTL_RUN) && mkdir -p $(RESET_CHANNEL_RTL_RUN)
	$(call run_simulation,$(RESET_CHANNEL_RTL_RUN),reset_channel_tb,$(RESET_RTL_MODELS) $(CHANNEL_RTL) \
	    tests/netlist/reset_check_pkg.sv tests/netlist/reset_channel_tb.sv,reset PASS)

reset-sim-top-rtl:
	@test -n "$(TOP_RTL)" || { echo "reset-sim-top-rtl: FAIL, no RTL files for dipper_siel"; exit 1; }
	@echo "reset: top RTL"
	rm -rf $(RESET_TOP_RTL_RUN) && mkdir -p $(RESET_TOP_RTL_RUN)
	$(call run_simulation,$(RESET_TOP_RTL_RUN),reset_top_tb,$(RESET_RTL_MODELS) $(TOP_RTL) \
	    tests/netlist/reset_check_pkg.sv tests/netlist/reset_top_tb.sv,reset PASS)

reset-sim-channel-netlist:
	@echo "reset: partition netlist $(CHANNEL_NETLIST)"
	@$(call need_file,$(CHANNEL_NETLIST),reset-sim-channel-netlist)
	rm -rf $(RESET_CHANNEL_NETLIST_RUN) && mkdir -p $(RESET_CHANNEL_NETLIST_RUN)
	$(call simulation_netlist,$(CHANNEL_NETLIST),$(RESET_CHANNEL_NETLIST_RUN)/dipper_channel.v)
	$(call run_simulation,$(RESET_CHANNEL_NETLIST_RUN),reset_channel_tb,$(NETLIST_CELLS) \
	    $(RESET_CHANNEL_NETLIST_RUN)/dipper_channel.v tests/netlist/reset_check_pkg.sv \
	    tests/netlist/reset_channel_tb.sv,reset PASS)

reset-sim-top-netlist:
	@echo "reset: top netlist $(TOP_NETLIST), partition netlist $(CHANNEL_NETLIST)"
	@$(call need_file,$(TOP_NETLIST),reset-sim-top-netlist)
	@$(call need_file,$(CHANNEL_NETLIST),reset-sim-top-netlist)
	rm -rf $(RESET_TOP_NETLIST_RUN) && mkdir -p $(RESET_TOP_NETLIST_RUN)
	$(call simulation_netlist,$(TOP_NETLIST),$(RESET_TOP_NETLIST_RUN)/dipper_siel.v)
	$(call simulation_netlist,$(CHANNEL_NETLIST),$(RESET_TOP_NETLIST_RUN)/dipper_channel.v)
	$(call run_simulation,$(RESET_TOP_NETLIST_RUN),reset_top_tb,$(NETLIST_CELLS) \
	    $(RESET_TOP_NETLIST_RUN)/dipper_channel.v $(RESET_TOP_NETLIST_RUN)/dipper_siel.v \
	    tests/netlist/reset_check_pkg.sv tests/netlist/reset_top_tb.sv,reset PASS)

# scan shift and reset on both levels' routed netlists, then the bad cases
.PHONY: netlist-ci
netlist-ci: $(CHANNEL)/final.v $(TOP)/final.v
	$(NETLIST_MAKE) scan-shift-channel scan-shift-top reset-sim test-netlist-checks

# ---------------------------------------------------------------------------
# Bad cases, each of which must be refused
# ---------------------------------------------------------------------------

SWAPPED_LINK := $(NETLIST_CASES)/channel_swapped_link.v
BROKEN_CHAIN := $(NETLIST_CASES)/top_broken_chain.v
UNRESET_REGS := $(NETLIST_CASES)/dipper_channel_regs.sv

test-netlist-checks:
	rm -rf $(NETLIST_CASES) && mkdir -p $(NETLIST_CASES)

	# swap two neighbours of partition chain 2
	@$(call need_file,$(CHANNEL_NETLIST),test-netlist-checks)
	python3 tests/netlist/netlist_edit.py swap-link $(CHANNEL_NETLIST) $(SWAPPED_LINK) \
	    --chains $(CHANNEL_SCAN_CHAINS) --chain 2 --index 100
	! $(NETLIST_MAKE) scan-shift-channel CHANNEL_NETLIST=$(SWAPPED_LINK) \
	    SCAN_CHANNEL_RUN=$(NETLIST_CASES)/scan-channel 2>&1 | tee $(NETLIST_CASES)/scan-channel.log
	test "$$(grep -c '^scan shift: chain .*FAIL' $(NETLIST_CASES)/scan-channel/simulation.log)" = 1
	grep -q '^scan shift: chain 2 .*FAIL' $(NETLIST_CASES)/scan-channel/simulation.log
	grep -q '^trace: chain 2 .*FAIL' $(NETLIST_CASES)/scan-channel/trace.log
	@echo "scan shift refused the partition with a swapped link in chain 2 as it should"

	# break top chain 17 by tying one scan input low
	@$(call need_file,$(TOP_NETLIST),test-netlist-checks)
	python3 tests/netlist/netlist_edit.py break-chain $(TOP_NETLIST) $(BROKEN_CHAIN) \
	    --chains $(TOP_SCAN_CHAINS) --chain 17 --index 500
	! $(NETLIST_MAKE) scan-shift-top TOP_NETLIST=$(BROKEN_CHAIN) \
	    SCAN_TOP_RUN=$(NETLIST_CASES)/scan-top 2>&1 | tee $(NETLIST_CASES)/scan-top.log
	test "$$(grep -c '^scan shift: chain .*FAIL' $(NETLIST_CASES)/scan-top/simulation.log)" = 1
	grep -q '^scan shift: chain 17 .*FAIL' $(NETLIST_CASES)/scan-top/simulation.log
	grep -q '^trace: chain 17 .*FAIL' $(NETLIST_CASES)/scan-top/trace.log
	@echo "scan shift refused the top with a broken chain 17 as it should"

	# leave the partition's link reply counter out of reset
	patch -s -o - rtl/dipper_channel_regs.sv tests/cases/unreset_link_reply.patch > $(UNRESET_REGS)
	! $(NETLIST_MAKE) reset-sim-channel-rtl \
	    CHANNEL_RTL="$(patsubst rtl/dipper_channel_regs.sv,$(UNRESET_REGS),$(CHANNEL_RTL))" \
	    RESET_CHANNEL_RTL_RUN=$(NETLIST_CASES)/reset-channel 2>&1 | tee $(NETLIST_CASES)/reset-channel.log
	grep -q '^reset: cfg_rvalid X or Z' $(NETLIST_CASES)/reset-channel/simulation.log
	grep -qx 'reset FAIL' $(NETLIST_CASES)/reset-channel/simulation.log
	@echo "reset check refused the partition with its link reply left out of reset as it should"
