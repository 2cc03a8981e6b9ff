# Dipper-SIEL build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
MACRO_LIST := $(BUILD)/macros/macros.tsv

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

# synthesis
synth: synth-channel synth-top
synth-channel: $(BUILD)/dipper_channel/synth/dipper_channel.v
synth-top: $(BUILD)/dipper_siel/synth/dipper_siel.v

$(BUILD)/dipper_channel/synth/dipper_channel.v: $(CHANNEL_RTL) constraints/dipper_channel.sdc tools/synth.tcl $(MACRO_LIST)
	@test -n "$(CHANNEL_RTL)" || { echo "no RTL files for dipper_channel"; exit 1; }
	mkdir -p $(@D)
	$(call synthesize,dipper_channel,$(@D),constraints/dipper_channel.sdc,,$(CHANNEL_RTL))
	tclsh scripts/macro_list.tcl check $(MACRO_LIST) $@

$(BUILD)/dipper_siel/synth/dipper_siel.v: $(TOP_RTL) constraints/dipper_siel.sdc tools/synth.tcl $(MACRO_LIST)
	@test -n "$(TOP_RTL)" || { echo "no RTL files for dipper_siel"; exit 1; }
	mkdir -p $(@D)
	$(call synthesize,dipper_siel,$(@D),constraints/dipper_siel.sdc,dipper_channel,$(TOP_RTL))
	tclsh scripts/macro_list.tcl check $(MACRO_LIST) $@

# cell counts of both levels
counts: $(BUILD)/dipper_channel/synth/dipper_channel.v $(BUILD)/dipper_siel/synth/dipper_siel.v
	tclsh flow/cell_counts.tcl $^

# macro checks
check-macros: $(BUILD)/dipper_channel/synth/dipper_channel.v $(BUILD)/dipper_siel/synth/dipper_siel.v
	tclsh scripts/macro_list.tcl check $(MACRO_LIST) $^

test-macro-list: $(MACRO_LIST)
	! tclsh scripts/macro_list.tcl check $(MACRO_LIST) tests/cases/withdrawn_macro.v 2>&1 | tee $(BUILD)/macros/test.log
	grep -q "u_old_bank is a withdrawn fakeram_256x128" $(BUILD)/macros/test.log
	@echo "macro list check refused tests/cases/withdrawn_macro.v as it should"

# partition layout: each stage starts from the database of the one before
CHANNEL := $(BUILD)/dipper_channel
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

# placed timing again, from the saved database
channel-report: $(CHANNEL)/5_detail_place.odb
	$(CHANNEL_ENV) $(call layout_stage,flow/report_place.tcl,$(CHANNEL)/report_place.log)

# picture of the placed partition
$(CHANNEL)/dipper_channel_placed.png: $(CHANNEL)/5_detail_place.odb flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANNEL)/5_detail_place.def PICTURE_FILE=$@ \
	    openroad -no_splash -exit flow/layout_picture.tcl 2>&1 | tail -5
channel-picture: $(CHANNEL)/dipper_channel_placed.png

# floorplan and scan targets on the placed partition
check-floorplan: $(CHANNEL)/5_detail_place.def
	tclsh scripts/check_floorplan.tcl dipper_channel $(CHANNEL)/5_detail_place.def

test-check-floorplan: $(MACRO_LIST)
	mkdir -p $(BUILD)/flow-scratch
	! tclsh scripts/check_floorplan.tcl dipper_channel tests/cases/bad_floorplan.def 2>&1 | tee $(BUILD)/flow-scratch/check_floorplan_test.log
	grep -q "10 checks failed" $(BUILD)/flow-scratch/check_floorplan_test.log
	@echo "floorplan check refused tests/cases/bad_floorplan.def as it should"

# what CI runs on the flow, as far as placement
flow-ci: test-macro-list test-check-floorplan channel-place check-floorplan early-channel

# constraints and taps before routing
early-channel: $(CHANNEL)/5_detail_place.def
	signoff run signoff/dipper_channel.toml --early $<

early-top: $(BUILD)/dipper_siel/synth/dipper_siel.v
	signoff run signoff/dipper_siel.toml --early $<
