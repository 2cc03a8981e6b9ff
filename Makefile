# Dipper-SIEL build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
MACRO_LIST := $(BUILD)/macros/macros.tsv

# release 1.0, rebuilt from its own commit (flow/release.mk)
RELEASE_1_0_COMMIT := b7762d3a68d3bacee4205c35418e83b44195e0a6
RELEASE_1_0 := $(BUILD)/release-1.0
RELEASE_1_0_SRC := $(RELEASE_1_0)/src
RELEASE_1_0_BUILD := $(RELEASE_1_0_SRC)/build

include tools/tools.mk

# RTL files as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
CHANNEL_RTL ?= $(call design_files,dipper_channel)
TOP_RTL ?= $(call design_files,dipper_siel)

.PHONY: all macros synth synth-channel synth-top counts check-macros test-macro-list
all: channel-place

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

# macro list
macros: $(MACRO_LIST)
$(MACRO_LIST): scripts/macro_list.tcl
	tclsh scripts/macro_list.tcl build $(BUILD)/macros

# partition's layout folder and the views that the top reads
CHANNEL := $(BUILD)/dipper_channel
VIEWS := $(CHANNEL)/views
CHANNEL_VIEWS := $(VIEWS)/dipper_channel.lef $(VIEWS)/dipper_channel_slow.lib \
                 $(VIEWS)/dipper_channel_typical.lib $(VIEWS)/dipper_channel_fast.lib

# synthesis
synth: synth-channel synth-top
synth-channel: $(BUILD)/dipper_channel/synth/dipper_channel.v
synth-top: $(BUILD)/dipper_siel/synth/dipper_siel.v

$(BUILD)/dipper_channel/synth/dipper_channel.v: $(CHANNEL_RTL) constraints/dipper_channel.sdc tools/synth.tcl $(MACRO_LIST)
	@test -n "$(CHANNEL_RTL)" || { echo "no RTL files for dipper_channel"; exit 1; }
	mkdir -p $(@D)
	$(call synthesize,dipper_channel,$(@D),constraints/dipper_channel.sdc,,$(CHANNEL_RTL))
	tclsh scripts/macro_list.tcl check $(MACRO_LIST) $@

# The top keeps the partition as a black box timed by its placed slow view, so its netlist
# holds the top's own cells alone.
$(BUILD)/dipper_siel/synth/dipper_siel.v: $(TOP_RTL) constraints/dipper_siel.sdc tools/synth.tcl $(MACRO_LIST) $(VIEWS)/dipper_channel_slow.lib
	@test -n "$(TOP_RTL)" || { echo "no RTL files for dipper_siel"; exit 1; }
	mkdir -p $(@D)
	$(call synthesize,dipper_siel,$(@D),constraints/dipper_siel.sdc,dipper_channel=$(VIEWS)/dipper_channel_slow.lib,$(TOP_RTL))
	tclsh scripts/macro_list.tcl check $(MACRO_LIST) $@
	tclsh flow/cell_counts.tcl -boxes dipper_channel $@ | tee $(@D)/cell_counts.txt

# cell counts of both levels
counts: $(BUILD)/dipper_channel/synth/dipper_channel.v $(BUILD)/dipper_siel/synth/dipper_siel.v
	tclsh flow/cell_counts.tcl -boxes dipper_channel $^

# macro checks
check-macros: $(BUILD)/dipper_channel/synth/dipper_channel.v $(BUILD)/dipper_siel/synth/dipper_siel.v
	tclsh scripts/macro_list.tcl check $(MACRO_LIST) $^

test-macro-list: $(MACRO_LIST)
	! tclsh scripts/macro_list.tcl check $(MACRO_LIST) tests/cases/withdrawn_macro.v 2>&1 | tee $(BUILD)/macros/test.log
	grep -q "u_old_bank is a withdrawn fakeram_256x128" $(BUILD)/macros/test.log
	@echo "macro list check refused tests/cases/withdrawn_macro.v as it should"

# partition layout: each stage starts from the database of the one before
CHANNEL_STAGES := 1_floorplan 2_scan_swap 3_grid 4_global_place 5_detail_place
CHANNEL_ENV := FLOW_DESIGN=dipper_channel FLOW_OUT=$(CHANNEL) MACRO_LIST=$(MACRO_LIST) \
               FLOW_NETLIST=$(CHANNEL)/synth/dipper_channel.v SIGNOFF_MODE=layout

.PHONY: flow-ci channel-floorplan channel-place channel-report channel-picture check-floorplan test-check-floorplan early-channel early-top

channel-floorplan: $(CHANNEL)/1_floorplan.odb
channel-place: $(CHANNEL)/5_detail_place.odb $(CHANNEL)/dipper_channel_placed.png

$(CHANNEL)/1_floorplan.odb: $(CHANNEL)/synth/dipper_channel.v flow/floorplan.tcl flow/setup.tcl flow/dipper_channel.cfg.tcl
	$(CHANNEL_ENV) $(call layout_stage,flow/floorplan.tcl,$(CHANNEL)/1_floorplan.log)

$(CHANNEL)/2_scan_swap.odb: $(CHANNEL)/1_floorplan.odb flow/scan_swap.tcl
	$(CHANNEL_ENV) $(call layout_stage,flow/scan_swap.tcl,$(CHANNEL)/2_scan_swap.log)

$(CHANNEL)/3_grid.odb: $(CHANNEL)/2_scan_swap.odb flow/grid.tcl
	$(CHANNEL_ENV) $(call layout_stage,flow/grid.tcl,$(CHANNEL)/3_grid.log)

$(CHANNEL)/4_global_place.odb: $(CHANNEL)/3_grid.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(CHANNEL_ENV) $(call layout_stage,flow/global_place.tcl,$(CHANNEL)/4_global_place.log)

$(CHANNEL)/5_detail_place.odb: $(CHANNEL)/4_global_place.odb flow/detail_place.tcl
	$(CHANNEL_ENV) $(call layout_stage,flow/detail_place.tcl,$(CHANNEL)/5_detail_place.log)

# Clock tree, routing and finish, each stage from the database of the one before. These
# stages also read the tool layer's extra options.
ROUTE_ENV := $(CHANNEL_ENV) FLOW_HOOKS=$(LAYOUT_HOOKS)
ROUTE_INPUTS := flow/corners.tcl flow/clock_balance.tcl flow/dipper_channel.cfg.tcl $(LAYOUT_HOOKS)

.PHONY: channel-cts channel-route channel-final channel-routed-picture

channel-cts: $(CHANNEL)/6_cts.odb
channel-route: $(CHANNEL)/8_detail_route.odb
# The synthesis netlist is sign-off's reference for the routed one, so it comes with the layout.
channel-final: $(CHANNEL)/final.gds $(CHANNEL)/dipper_channel_routed.png $(CHANNEL)/synth/dipper_channel.v

$(CHANNEL)/6_cts.odb: $(CHANNEL)/5_detail_place.odb flow/cts.tcl $(ROUTE_INPUTS)
	$(ROUTE_ENV) $(call layout_stage,flow/cts.tcl,$(CHANNEL)/6_cts.log)

$(CHANNEL)/7_global_route.odb: $(CHANNEL)/6_cts.odb flow/global_route.tcl $(ROUTE_INPUTS)
	$(ROUTE_ENV) $(call layout_stage,flow/global_route.tcl,$(CHANNEL)/7_global_route.log)

$(CHANNEL)/8_detail_route.odb: $(CHANNEL)/7_global_route.odb flow/detail_route.tcl $(ROUTE_INPUTS)
	$(ROUTE_ENV) $(call layout_stage,flow/detail_route.tcl,$(CHANNEL)/8_detail_route.log)

$(CHANNEL)/8_eco_timing.odb: $(CHANNEL)/8_detail_route.odb flow/eco_timing.tcl $(ROUTE_INPUTS)
	$(ROUTE_ENV) $(call layout_stage,flow/eco_timing.tcl,$(CHANNEL)/8_eco_timing.log)

# Release 1.1 is an ECO on the routed partition of release 1.0 (eco/eco.mk): fill and the final
# checks follow its timing round.
$(CHANNEL)/final.odb $(CHANNEL)/final.def $(CHANNEL)/final.spef &: $(CHANNEL)/11_eco_timing.odb flow/finish.tcl $(ROUTE_INPUTS)
	$(ROUTE_ENV) $(call layout_stage,flow/finish.tcl,$(CHANNEL)/9_finish.log)

# Stream the GDS with KLayout and the platform's layer map. The memories have no layout in the
# kit and stay empty cells, which the merge is told to allow.
PLATFORM := $(FLOW_HOME)/platforms/asap7
CHANNEL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(shell awk -F'\t' 'NR > 1 { print $$2 }' $(MACRO_LIST) 2>/dev/null)
CHANNEL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The stream script writes no time stamp, so the same DEF always gives the same file.
$(CHANNEL)/final.gds: $(CHANNEL)/final.def $(MACRO_LIST) flow/stream_gds.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(CHANNEL)/klayout.lyt --lef-files $(CHANNEL_LEFS) --reference-dir $(CHANNEL)
	klayout -zz -rd design_name=dipper_channel -rd in_def=$(CHANNEL)/final.def -rd block_files= \
	    -rd cell_files="$(CHANNEL_GDS)" -rd tech_file=$(CHANNEL)/klayout.lyt -rd allow_empty='fakeram.*' \
	    -rd rename_vias=0 -rd out_file=$@ -r flow/stream_gds.py 2>&1 | tee $(CHANNEL)/final_gds.log
	! grep -q ERROR $(CHANNEL)/final_gds.log

# final netlist, for simulation, flat timing and hand-off
$(CHANNEL)/final.v: $(CHANNEL)/final.odb flow/write_netlist.tcl
	$(CHANNEL_ENV) $(call layout_stage,flow/write_netlist.tcl,$(CHANNEL)/final_netlist.log)

# picture of the routed partition
$(CHANNEL)/dipper_channel_routed.png: $(CHANNEL)/final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANNEL)/final.def PICTURE_FILE=$@ \
	    openroad -no_splash -exit flow/layout_picture.tcl 2>&1 | tail -5
channel-routed-picture: $(CHANNEL)/dipper_channel_routed.png

# placed timing again, from the saved database
channel-report: $(CHANNEL)/5_detail_place.odb
	$(CHANNEL_ENV) $(call layout_stage,flow/report_place.tcl,$(CHANNEL)/report_place.log)

# picture of the placed partition
$(CHANNEL)/dipper_channel_placed.png: $(CHANNEL)/5_detail_place.odb flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANNEL)/5_detail_place.def PICTURE_FILE=$@ \
	    openroad -no_splash -exit flow/layout_picture.tcl 2>&1 | tail -5
channel-picture: $(CHANNEL)/dipper_channel_placed.png

# floorplan and scan targets on the placed partition
# The placed partition that the checks read is release 1.0's, from which the ECO of release 1.1
# starts. PLACED_CHANNEL=$(CHANNEL)/5_detail_place.def checks a new implementation.
PLACED_CHANNEL ?= $(RELEASE_1_0_BUILD)/dipper_channel/5_detail_place.def
$(RELEASE_1_0_BUILD)/%.def: $(RELEASE_1_0)/sums.ok ;

check-floorplan: $(PLACED_CHANNEL)
	tclsh scripts/check_floorplan.tcl dipper_channel $(PLACED_CHANNEL)

test-check-floorplan: $(MACRO_LIST)
	mkdir -p $(BUILD)/flow-scratch
	! tclsh scripts/check_floorplan.tcl dipper_channel tests/cases/bad_floorplan.def 2>&1 | tee $(BUILD)/flow-scratch/check_floorplan_test.log
	grep -q "10 checks failed" $(BUILD)/flow-scratch/check_floorplan_test.log
	@echo "floorplan check refused tests/cases/bad_floorplan.def as it should"

# what CI runs on the flow, through routing, fill and GDS
flow-ci: test-macro-list test-check-floorplan test-release-1.0-sums test-release-1.1-sums release-1.0 check-floorplan early-channel channel-final

# constraints and taps before routing
early-channel: $(PLACED_CHANNEL)
	signoff run signoff/dipper_channel.toml --early $<

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------

# Write each corner's timing model from the routed partition in a session of its own, and
# the abstract with the slow one.
VIEW_ENV := $(CHANNEL_ENV) VIEW_STAGE=final
VIEW_INPUTS := $(CHANNEL)/final.odb flow/block_views.tcl flow/setup.tcl constraints/dipper_channel.sdc

.PHONY: channel-views
channel-views: $(CHANNEL_VIEWS)

$(VIEWS)/dipper_channel_slow.lib $(VIEWS)/dipper_channel.lef &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) FLOW_CORNER=SS $(call layout_stage,flow/block_views.tcl,$(VIEWS)/slow.log)

$(VIEWS)/dipper_channel_typical.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) FLOW_CORNER=TT $(call layout_stage,flow/block_views.tcl,$(VIEWS)/typical.log)

$(VIEWS)/dipper_channel_fast.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	$(VIEW_ENV) FLOW_CORNER=FF $(call layout_stage,flow/block_views.tcl,$(VIEWS)/fast.log)

# ---------------------------------------------------------------------------
# Top layout
# ---------------------------------------------------------------------------

# The top is placed in mode func. Its scan enable must reach the partitions' views, whose
# scan enable trees take about 430 ps, and it switches only at the 10 ns shift clock, so the
# layout mode's single-cycle scan enable paths would steer placement for nothing. Shift paths
# are reported on their own.
TOP := $(BUILD)/dipper_siel
TOP_ENV := FLOW_DESIGN=dipper_siel FLOW_OUT=$(TOP) MACRO_LIST=$(MACRO_LIST) \
           FLOW_NETLIST=$(TOP)/synth/dipper_siel.v SIGNOFF_MODE=func

.PHONY: flow-ci-top top-floorplan top-place top-report top-report-shift top-picture \
        check-floorplan-top test-check-floorplan-top

top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/5_detail_place.odb $(TOP)/reports/shift/place_summary.txt $(TOP)/dipper_siel_placed.png

$(TOP)/1_floorplan.odb: $(TOP)/synth/dipper_siel.v $(VIEWS)/dipper_channel.lef $(VIEWS)/dipper_channel_slow.lib \
                        flow/top_floorplan.tcl flow/setup.tcl flow/dipper_siel.cfg.tcl
	$(TOP_ENV) $(call layout_stage,flow/top_floorplan.tcl,$(TOP)/1_floorplan.log)

$(TOP)/2_scan_swap.odb: $(TOP)/1_floorplan.odb flow/scan_swap.tcl
	$(TOP_ENV) $(call layout_stage,flow/scan_swap.tcl,$(TOP)/2_scan_swap.log)

$(TOP)/3_grid.odb: $(TOP)/2_scan_swap.odb flow/top_grid.tcl
	$(TOP_ENV) $(call layout_stage,flow/top_grid.tcl,$(TOP)/3_grid.log)

$(TOP)/4_global_place.odb: $(TOP)/3_grid.odb flow/global_place.tcl flow/scan_stitch.tcl flow/place_anchors.tcl
	$(TOP_ENV) $(call layout_stage,flow/global_place.tcl,$(TOP)/4_global_place.log)

$(TOP)/5_detail_place.odb: $(TOP)/4_global_place.odb flow/detail_place.tcl flow/report_place.tcl
	$(TOP_ENV) $(call layout_stage,flow/detail_place.tcl,$(TOP)/5_detail_place.log)

# Clock tree and global routing of the top, each stage from the database of the one before.
TOP_ROUTE_ENV := $(TOP_ENV) FLOW_HOOKS=$(LAYOUT_HOOKS)
TOP_ROUTE_INPUTS := flow/corners.tcl flow/clock_balance.tcl flow/dipper_siel.cfg.tcl $(LAYOUT_HOOKS) $(CHANNEL_VIEWS)

.PHONY: top-cts top-global-route top-route top-final top-routed-picture
top-cts: $(TOP)/6_cts.odb
top-global-route: $(TOP)/7_global_route.odb
top-route: $(TOP)/8_detail_route.odb
top-final: $(TOP)/final.gds $(TOP)/dipper_siel_routed.png $(TOP)/synth/dipper_siel.v

$(TOP)/6_cts.odb: $(TOP)/5_detail_place.odb flow/cts.tcl $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/cts.tcl,$(TOP)/6_cts.log)

$(TOP)/7_global_route.odb: $(TOP)/6_cts.odb flow/global_route.tcl flow/slvt_share.tcl $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/global_route.tcl,$(TOP)/7_global_route.log)

$(TOP)/8_detail_route.odb: $(TOP)/7_global_route.odb flow/detail_route.tcl $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/detail_route.tcl,$(TOP)/8_detail_route.log)

# Repair the scan enable tree's slew on the routed top, in mode layout where scan_en is free.
$(TOP)/8_eco.odb: $(TOP)/8_detail_route.odb flow/eco.tcl $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) SIGNOFF_MODE=layout $(call layout_stage,flow/eco.tcl,$(TOP)/8_eco.log)

# Mend the last setup and hold misses on the extracted wires, in mode func.
$(TOP)/8_eco_timing.odb: $(TOP)/8_eco.odb flow/eco_timing.tcl $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/eco_timing.tcl,$(TOP)/8_eco_timing.log)

# Release 1.2 is an ECO on the routed top of release 1.1, itself an ECO on that of release 1.0
# (eco/eco.mk).
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef &: $(TOP)/13_eco_timing.odb flow/finish.tcl $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/finish.tcl,$(TOP)/9_finish.log)

# Stream the top with the partition's own GDS in place of its abstract, by a script of our
# own that reads the cell library last, so that the standard cells which the partition's GDS
# also holds are not drawn twice. The register files have no layout in the kit either.
TOP_LEFS = $(CHANNEL_LEFS) $(VIEWS)/dipper_channel.lef

$(TOP)/final.gds: $(TOP)/final.def $(CHANNEL)/final.gds $(VIEWS)/dipper_channel.lef $(MACRO_LIST) flow/stream_gds.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	klayout -zz -rd design_name=dipper_siel -rd in_def=$(TOP)/final.def -rd block_files=$(CHANNEL)/final.gds \
	    -rd cell_files="$(CHANNEL_GDS)" -rd tech_file=$(TOP)/klayout.lyt -rd allow_empty='fake.*' \
	    -rd rename_vias=1 -rd out_file=$@ -r flow/stream_gds.py 2>&1 | tee $(TOP)/final_gds.log
	! grep -q ERROR $(TOP)/final_gds.log

# picture of the routed top
$(TOP)/dipper_siel_routed.png: $(TOP)/final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final.def PICTURE_FILE=$@ PICTURE_LEF=$(VIEWS)/dipper_channel.lef \
	    openroad -no_splash -exit flow/layout_picture.tcl 2>&1 | tail -5
top-routed-picture: $(TOP)/dipper_siel_routed.png

# Port register skew of the routed top by interface, one corner a session. Every interface's
# registers must lie within 25 ps of their clock's mean arrival over the level's registers at
# every corner, which leaves margin to the specification's 35.7 ps window (5% of the period).
# A corner that misses passes only where signoff/pending lists the miss under
# dipper_siel_final_port_skew; a session that gives no verdict fails.
PORT_SKEW_PS ?= 25.0
PORT_SKEW_CORNERS := SS TT FF
PORT_SKEW_PENDING ?= signoff/pending
PORT_SKEW_DIR ?= $(TOP)/reports
.PHONY: port-skew test-port-skew
port-skew: $(foreach corner,$(PORT_SKEW_CORNERS),$(PORT_SKEW_DIR)/port_skew_$(corner).txt)
	@cat $^ | grep "port_skew: corner"

$(PORT_SKEW_DIR)/port_skew_%.txt: $(TOP)/final.odb $(TOP)/final.spef flow/port_skew.tcl $(PORT_SKEW_PENDING)
	mkdir -p $(PORT_SKEW_DIR)
	$(TOP_ENV) FLOW_CORNER=$* SKEW_WINDOW_PS=$(PORT_SKEW_PS) $(call layout_stage,flow/port_skew.tcl,$@.log) || true
	if grep -q "^port_skew: corner $* worst .*, PASS$$" $@.log; then :; \
	elif grep -q "^port_skew: corner $* worst .*, FAIL$$" $@.log && \
	     grep -q "^dipper_siel_final_port_skew " $(PORT_SKEW_PENDING); then \
	    echo "port_skew: corner $* missed, listed in $(PORT_SKEW_PENDING) as dipper_siel_final_port_skew" >> $@.log; \
	else echo "port_skew: corner $* failed or gave no verdict, see $@.log"; exit 1; fi
	grep "port_skew:" $@.log > $@

# The same check with a 5 ps window must refuse the routed top.
test-port-skew: $(TOP)/final.odb $(TOP)/final.spef
	mkdir -p $(BUILD)/flow-scratch
	! $(TOP_ENV) FLOW_CORNER=SS SKEW_WINDOW_PS=5.0 $(call layout_stage,flow/port_skew.tcl,$(BUILD)/flow-scratch/port_skew_test.log)
	grep -q "port_skew: corner SS worst .*, window 5.0 ps, FAIL$$" $(BUILD)/flow-scratch/port_skew_test.log
	rm -rf $(BUILD)/flow-scratch/port-skew-unlisted
	! $(MAKE) --no-print-directory $(BUILD)/flow-scratch/port-skew-unlisted/port_skew_SS.txt \
	    PORT_SKEW_DIR=$(BUILD)/flow-scratch/port-skew-unlisted PORT_SKEW_PENDING=tests/cases/pending_without_port_skew \
	    PORT_SKEW_PS=5.0
	@echo "port register skew check refused a 5 ps window, listed or not, as it should"

# Bump feed points of the top's IR analysis, in the sign-off configuration. The check fails
# when the routed top's supply pins no longer match them.
.PHONY: bump-sources check-bump-sources test-bump-sources
bump-sources: $(TOP)/final.def
	python3 scripts/bump_sources.py $< signoff/dipper_siel.toml

check-bump-sources: $(TOP)/final.def
	python3 scripts/bump_sources.py $< signoff/dipper_siel.toml --check

test-bump-sources:
	mkdir -p $(BUILD)/flow-scratch
	! python3 scripts/bump_sources.py tests/cases/bump_bad/no_vss.def signoff/dipper_siel.toml --check \
	    2>&1 | tee $(BUILD)/flow-scratch/bump_sources_test.log
	grep -q "has no M9 pin shapes on VSS" $(BUILD)/flow-scratch/bump_sources_test.log
	@echo "bump feed point check refused tests/cases/bump_bad/no_vss.def as it should"

# final netlist of the top, once the top is routed
$(TOP)/final.v: $(TOP)/final.odb flow/write_netlist.tcl
	$(TOP_ENV) $(call layout_stage,flow/write_netlist.tcl,$(TOP)/final_netlist.log)

# placed timing again in func mode, and in shift mode into a folder of its own
top-report: $(TOP)/5_detail_place.odb
	$(TOP_ENV) $(call layout_stage,flow/report_place.tcl,$(TOP)/report_place.log)

$(TOP)/reports/shift/place_summary.txt: $(TOP)/5_detail_place.odb flow/report_place.tcl
	$(TOP_ENV) SIGNOFF_MODE=shift FLOW_REPORT_DIR=$(@D) $(call layout_stage,flow/report_place.tcl,$(TOP)/report_place_shift.log)
top-report-shift: $(TOP)/reports/shift/place_summary.txt

# picture of the placed top
$(TOP)/dipper_siel_placed.png: $(TOP)/5_detail_place.odb flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/5_detail_place.def PICTURE_FILE=$@ PICTURE_LEF=$(VIEWS)/dipper_channel.lef \
	    openroad -no_splash -exit flow/layout_picture.tcl 2>&1 | tail -5
top-picture: $(TOP)/dipper_siel_placed.png

# floorplan and scan targets on the placed top, and a faulty top that the check must refuse
PLACED_TOP ?= $(RELEASE_1_0_BUILD)/dipper_siel/5_detail_place.def
check-floorplan-top: $(PLACED_TOP) $(VIEWS)/dipper_channel.lef
	tclsh scripts/check_floorplan.tcl dipper_siel $(PLACED_TOP)

test-check-floorplan-top: $(MACRO_LIST) $(VIEWS)/dipper_channel.lef
	mkdir -p $(BUILD)/flow-scratch
	! tclsh scripts/check_floorplan.tcl dipper_siel tests/cases/bad_top_floorplan.def 2>&1 | tee $(BUILD)/flow-scratch/check_floorplan_top_test.log
	grep -q "13 checks failed" $(BUILD)/flow-scratch/check_floorplan_top_test.log
	grep -q "no lockup latch" $(BUILD)/flow-scratch/check_floorplan_top_test.log
	@echo "floorplan check refused tests/cases/bad_top_floorplan.def as it should"

# constraints and taps of the placed top
early-top: $(PLACED_TOP) $(CHANNEL_VIEWS)
	signoff run signoff/dipper_siel.toml --early $<

# what CI runs on the top after the partition, through routing, fill and GDS
flow-ci-top: flow-ci channel-views test-check-floorplan-top check-floorplan-top early-top \
             top-final test-bump-sources check-bump-sources

# ---------------------------------------------------------------------------
# Verification: equivalence and unit tests
# ---------------------------------------------------------------------------

.PHONY: equivalence-channel equivalence-top unit-tests

# clock ports and macros of a design description
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json 2>/dev/null)
design_macros = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' designs/$(1).json 2>/dev/null)

# routed partition against its RTL, with scan_en held low and scan_out left out
EQ_CHANNEL_ODB := $(CHANNEL)/final.odb
equivalence-channel: $(EQ_CHANNEL_ODB)
	@test -n "$(CHANNEL_RTL)" || { echo "no RTL files for dipper_channel"; exit 1; }
	$(call equivalence,dipper_channel,$(EQ_CHANNEL_ODB),$(BUILD)/equivalence/dipper_channel,$(call design_macros,dipper_channel),$(call design_clocks,dipper_channel),scan_en,scan_out,-y models $(CHANNEL_RTL))

# routed top against its RTL, with the partitions and memories as black boxes compared at
# their pins, scan_en held low and scan_out left out, from any power-up state. Other proofs
# of the top are in tools/equivalence.mk.
EQ_TOP_ODB ?= $(TOP)/final.odb
equivalence-top: $(EQ_TOP_ODB)
	@test -n "$(TOP_RTL)" || { echo "no RTL files for dipper_siel"; exit 1; }
	$(call equivalence,dipper_siel,$(EQ_TOP_ODB),$(BUILD)/equivalence/dipper_siel,$(call design_macros,dipper_siel),$(call design_clocks,dipper_siel),scan_en,scan_out,-y models $(TOP_RTL))

# Each unit test as NAME:FIGURE:BOUND. A test passes when it prints PASS and its figure is
# no higher than the bound.
UNIT_SEED ?= 1
UNIT_TESTS ?= dipper_lane_test:pass_cycles:10 dipper_fetch_test:fetch_cycles:5 dipper_contention_test:contended_fetch_cycles:5
unit_word = $(word $(2),$(subst :, ,$(filter $(1):%,$(UNIT_TESTS))))

unit-tests: $(foreach test,$(UNIT_TESTS),unit-$(firstword $(subst :, ,$(test))))

unit-%: tests/unit/%.f
	mkdir -p $(BUILD)/unit
	$(call simulate,$<,$*,$(UNIT_SEED),$(BUILD)/unit/$*.log)
	awk -v test=$* -v figure=$(call unit_word,$*,2) -v bound=$(call unit_word,$*,3) \
	    '$$1 == "FIGURE" && $$2 == figure { value = $$3 } $$0 == "PASS" { passed++ } $$0 == "FAIL" { failed++ } \
	    END { ok = value ~ /^[0-9]+$$/ && bound ~ /^[0-9]+$$/ && value + 0 <= bound + 0 && passed == 1 && !failed; \
	    printf "unit: %s %s %s, bound %s, %s\n", test, figure, value == "" ? "missing" : value, bound, ok ? "PASS" : "FAIL"; exit !ok }' \
	    $(BUILD)/unit/$*.log

# ---------------------------------------------------------------------------
# Sign-off checks of the function, flow results, and continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci bench mutants equiv-top check-flow test-check-flow check-notch test-check-notch probe-drc-channel probe-drc-notch

SIGNOFF_CORES ?= 4

# lock, design description and testbench runs of both levels
bench:
	signoff run signoff/dipper_channel.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-bench-channel
	signoff run signoff/dipper_siel.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-bench-top

# coverage and mutants of both levels
mutants:
	signoff run signoff/dipper_channel.toml --only coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-mutants-channel
	signoff run signoff/dipper_siel.toml --only coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-mutants-top

# The routed top against its RTL and its synthesis netlist, by sign-off's rtl and equiv checks.
# The equivalence tool's own proof of the top is equivalence-top.
equiv-top: $(TOP)/final.def
	signoff run signoff/dipper_siel.toml --only rtl,equiv -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-equiv-top

# slack, routing and constraint checks of each level's last stage, against signoff/pending
check-flow: $(CHANNEL)/final.odb $(TOP)/final.odb
	python3 scripts/check_flow.py dipper_channel $(CHANNEL)/reports --stage final
	python3 scripts/check_flow.py dipper_siel $(TOP)/reports --stage final

test-check-flow:
	! python3 scripts/check_flow.py dipper_channel tests/cases/flow_bad --pending /dev/null
	! python3 scripts/check_flow.py dipper_channel tests/cases/flow_bad_final --stage final --pending /dev/null
	! python3 scripts/check_flow.py dipper_siel tests/cases/flow_bad_notch --stage final --pending /dev/null
	@echo "flow check refused tests/cases/flow_bad, flow_bad_final and flow_bad_notch as it should"

# OpenROAD's own checker along the top's notch, where the router marks every pin against the
# die's outside (signoff/pending, row dipper_siel_final_notch_port_markers). The strips must
# hold the 268 record pins of the two notch edges and no marker.
NOTCH := $(BUILD)/notch
TOP_NOTCH_PINS := 268
check-notch: $(TOP)/final.def $(VIEWS)/dipper_channel.lef flow/notch_drc.tcl
	mkdir -p $(NOTCH)
	NOTCH_DEF=$(TOP)/final.def NOTCH_LEF=$(VIEWS)/dipper_channel.lef NOTCH_MACROS=$(MACRO_LIST) \
	    NOTCH_OUT=$(NOTCH)/top NOTCH_PINS=$(TOP_NOTCH_PINS) \
	    openroad -no_splash -no_init -threads 4 -exit flow/notch_drc.tcl 2>&1 | tee $(NOTCH)/top.log
	grep -q "^notch_drc: PASS" $(NOTCH)/top.log

# The notch check on two small layouts: it must pass the pins on the notch edges alone, and
# fail on a short beside them and on a pin count that the layout does not hold.
test-check-notch: flow/notch_drc.tcl tests/cases/notch_case/notch_case.py
	mkdir -p $(NOTCH)/cases
	python3 tests/cases/notch_case/notch_case.py $(NOTCH)/cases
	NOTCH_DEF=$(NOTCH)/cases/good.def NOTCH_OUT=$(NOTCH)/cases/good NOTCH_PINS=4 \
	    openroad -no_splash -no_init -threads 1 -exit flow/notch_drc.tcl 2>&1 | tee $(NOTCH)/cases/good.log
	grep -q "^notch_drc: PASS, 0 markers along 2 notch edges with 4 pins" $(NOTCH)/cases/good.log
	! NOTCH_DEF=$(NOTCH)/cases/bad.def NOTCH_OUT=$(NOTCH)/cases/bad NOTCH_PINS=4 \
	    openroad -no_splash -no_init -threads 1 -exit flow/notch_drc.tcl > $(NOTCH)/cases/bad.log 2>&1
	grep -q "notch_drc: FAIL, 1 markers along the notch" $(NOTCH)/cases/bad.log
	! NOTCH_DEF=$(NOTCH)/cases/good.def NOTCH_OUT=$(NOTCH)/cases/count NOTCH_PINS=5 \
	    openroad -no_splash -no_init -threads 1 -exit flow/notch_drc.tcl > $(NOTCH)/cases/count.log 2>&1
	grep -q "notch_drc: 4 pins touch the notch edges, 5 expected" $(NOTCH)/cases/count.log
	@echo "notch check passed the good layout and refused the short and the wrong pin count as it should"

# Probes, which pass or fail on nothing: OpenROAD's checker on the whole routed partition (about
# 4 minutes and 22 GB), and the kit flow's KLayout deck on a clip around the first marker of each
# rule and layer, of the partition and of the notch check's strips.
probe-drc-channel: $(CHANNEL)/final.def $(CHANNEL)/final.gds flow/openroad_drc.tcl flow/deck_clip.py
	mkdir -p $(NOTCH)/channel
	DRC_DEF=$(CHANNEL)/final.def DRC_MACROS=$(MACRO_LIST) DRC_REPORT=$(NOTCH)/channel/openroad_drc.rpt \
	    openroad -no_splash -no_init -threads 4 -exit flow/openroad_drc.tcl 2>&1 | tee $(NOTCH)/channel/openroad_drc.log
	python3 flow/deck_clip.py $(CHANNEL)/final.gds $(NOTCH)/channel/openroad_drc.rpt $(NOTCH)/channel/clips \
	    2>&1 | tee $(NOTCH)/channel/deck_clip.log

probe-drc-notch: $(TOP)/final.gds flow/deck_clip.py
	test -s $(NOTCH)/top/notch_drc_summary.txt
	cat $(NOTCH)/top/notch_drc_*.rpt > $(NOTCH)/top/notch_drc_all.rpt
	python3 flow/deck_clip.py $(TOP)/final.gds $(NOTCH)/top/notch_drc_all.rpt $(NOTCH)/top/clips \
	    2>&1 | tee $(NOTCH)/top/deck_clip.log

# A stage's DEF is written together with its database.
%.def: %.odb ;

# Everything that CI runs, the README's test command. Three jobs run side by side: the
# sign-off function checks at four cores each and the layout at eight threads.
CI_JOBS ?= 3
CI_PARTS := bench unit-tests test-check-flow test-check-notch test-notch-router test-check-flat flow-ci-top check-flow equivalence-channel \
            equiv-top equivalence-top test-equivalence-top netlist-ci flat-timing port-skew test-port-skew \
            mutants

ci:
	$(MAKE) -j $(CI_JOBS) $(CI_PARTS)
include tests/netlist/netlist.mk
include flow/flat.mk
include tools/equivalence.mk
include flow/handoff.mk
include flow/release.mk
include eco/eco.mk
