# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS ?= 2
HANDOFF_CHANNEL := $(HANDOFF)/dipper_channel
HANDOFF_TOP := $(HANDOFF)/dipper_siel
TOP_VIEWS := $(TOP)/views
CORNER_ROLES := slow typical fast

# files of a level's folder
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(foreach role,$(CORNER_ROLES),_$(role).lib) _func.sdc _shift.sdc)

.PHONY: handoff top-views check-views test-check-views test-handoff-checks

handoff: $(HANDOFF_CHANNEL)/manifest.tsv $(HANDOFF_TOP)/manifest.tsv

# Timing models of the top, each corner in a session of its own and on the partition's model
# of the same corner, and its abstract with the slow one. They are written in mode layout, so
# that the scan arcs are in them, as in the partition's.
TOP_VIEW_ENV := $(TOP_ENV) SIGNOFF_MODE=layout VIEW_STAGE=final
TOP_VIEW_INPUTS := $(TOP)/final.odb flow/block_views.tcl flow/setup.tcl constraints/dipper_siel.sdc $(CHANNEL_VIEWS)
TOP_VIEW_FILES := $(TOP_VIEWS)/dipper_siel.lef $(foreach role,$(CORNER_ROLES),$(TOP_VIEWS)/dipper_siel_$(role).lib)
top-views: $(TOP_VIEW_FILES)

$(TOP_VIEW_FILES): private PNR_THREADS = $(HANDOFF_THREADS)

$(TOP_VIEWS)/dipper_siel_slow.lib $(TOP_VIEWS)/dipper_siel.lef &: $(TOP_VIEW_INPUTS)
	mkdir -p $(TOP_VIEWS)
	$(TOP_VIEW_ENV) FLOW_CORNER=SS $(call layout_stage,flow/block_views.tcl,$(TOP_VIEWS)/slow.log)

$(TOP_VIEWS)/dipper_siel_typical.lib: $(TOP_VIEW_INPUTS)
	mkdir -p $(TOP_VIEWS)
	$(TOP_VIEW_ENV) FLOW_CORNER=TT $(call layout_stage,flow/block_views.tcl,$(TOP_VIEWS)/typical.log)

$(TOP_VIEWS)/dipper_siel_fast.lib: $(TOP_VIEW_INPUTS)
	mkdir -p $(TOP_VIEWS)
	$(TOP_VIEW_ENV) FLOW_CORNER=FF $(call layout_stage,flow/block_views.tcl,$(TOP_VIEWS)/fast.log)

# copies: GDS as sign-off reads it, abstracts, models and wires
# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/dipper_channel.gds,$(CHANNEL)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/dipper_channel.lef,$(VIEWS)/dipper_channel.lef))
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/dipper_channel.spef,$(CHANNEL)/final.spef))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dipper_siel.gds,$(TOP)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dipper_siel.lef,$(TOP_VIEWS)/dipper_siel.lef))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/dipper_siel.spef,$(TOP)/final.spef))
$(foreach role,$(CORNER_ROLES),$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/dipper_channel_$(role).lib,$(VIEWS)/dipper_channel_$(role).lib)))
$(foreach role,$(CORNER_ROLES),$(eval $(call handoff_copy,$(HANDOFF_TOP)/dipper_siel_$(role).lib,$(TOP_VIEWS)/dipper_siel_$(role).lib)))

# Copy each final netlist, which the flow writes without taps, fill and decaps, and refuse one
# that still holds any.
# $(call physical_cells,NETLIST)
physical_cells = awk '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* / { print FILENAME ": physical cell " $$1; found = 1 } END { exit found }' $(1)
define handoff_netlist
$(1): $(2)
	mkdir -p $$(@D)
	$$(call physical_cells,$$<)
	cp $$< $$@
endef
$(eval $(call handoff_netlist,$(HANDOFF_CHANNEL)/dipper_channel.v,$(CHANNEL)/final.v))
$(eval $(call handoff_netlist,$(HANDOFF_TOP)/dipper_siel.v,$(TOP)/final.v))

# constraints of each mode, written behind the clock tree, then cleaned and checked
# $(call handoff_sdc,DESIGN,MODE)
handoff_sdc = SIGNOFF_MODE=$(2) HANDOFF_SDC=$(HANDOFF_LOGS)/$(1)_$(2)_written.sdc \
                  $(call layout_stage,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_sdc.log) && \
              tclsh scripts/clean_sdc.tcl $(HANDOFF_LOGS)/$(1)_$(2)_written.sdc $@ $(1) $(2)
$(HANDOFF)/%_func.sdc $(HANDOFF)/%_shift.sdc: private PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_CHANNEL)/dipper_channel_%.sdc: $(CHANNEL)/final.odb $(CHANNEL)/final.spef flow/handoff_sdc.tcl \
                                         scripts/clean_sdc.tcl flow/corners.tcl constraints/dipper_channel.sdc
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(CHANNEL_ENV) $(call handoff_sdc,dipper_channel,$*)

$(HANDOFF_TOP)/dipper_siel_%.sdc: $(TOP)/final.odb $(TOP)/final.spef flow/handoff_sdc.tcl scripts/clean_sdc.tcl \
                                  flow/corners.tcl constraints/dipper_siel.sdc $(CHANNEL_VIEWS)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(TOP_ENV) $(call handoff_sdc,dipper_siel,$*)

# manifests, with the origin of every file
HANDOFF_SPEF_NOTE := for the slow, typical and fast corners alike, since ASAP7 has one extraction rule set
HANDOFF_SDC_NOTE := write_sdc behind the clock tree (flow/handoff_sdc.tcl), cleaned by scripts/clean_sdc.tcl
CHANNEL_ORIGINS := \
    --origin "dipper_channel.gds=copy of $(CHANNEL)/final.gds" \
    --origin "dipper_channel.lef=copy of $(VIEWS)/dipper_channel.lef (flow/block_views.tcl)" \
    --origin "dipper_channel.v=copy of $(CHANNEL)/final.v (flow/write_netlist.tcl)" \
    --origin "dipper_channel.spef=copy of $(CHANNEL)/final.spef, $(HANDOFF_SPEF_NOTE)" \
    $(foreach role,$(CORNER_ROLES),--origin "dipper_channel_$(role).lib=copy of $(VIEWS)/dipper_channel_$(role).lib (flow/block_views.tcl)") \
    $(foreach mode,func shift,--origin "dipper_channel_$(mode).sdc=$(HANDOFF_SDC_NOTE), log $(HANDOFF_LOGS)/dipper_channel_$(mode)_sdc.log")
TOP_ORIGINS := \
    --origin "dipper_siel.gds=copy of $(TOP)/final.gds, with the partitions' GDS merged" \
    --origin "dipper_siel.lef=copy of $(TOP_VIEWS)/dipper_siel.lef (flow/block_views.tcl)" \
    --origin "dipper_siel.v=copy of $(TOP)/final.v (flow/write_netlist.tcl)" \
    --origin "dipper_siel.spef=copy of $(TOP)/final.spef, $(HANDOFF_SPEF_NOTE)" \
    $(foreach role,$(CORNER_ROLES),--origin "dipper_siel_$(role).lib=copy of $(TOP_VIEWS)/dipper_siel_$(role).lib (flow/block_views.tcl)") \
    $(foreach mode,func shift,--origin "dipper_siel_$(mode).sdc=$(HANDOFF_SDC_NOTE), log $(HANDOFF_LOGS)/dipper_siel_$(mode)_sdc.log")

$(HANDOFF_CHANNEL)/manifest.tsv: $(call handoff_files,dipper_channel) scripts/manifest.py
	python3 scripts/manifest.py write $(@D) --run "make handoff" --source $(CHANNEL)/final.def \
	    $(CHANNEL_ORIGINS)

$(HANDOFF_TOP)/manifest.tsv: $(call handoff_files,dipper_siel) scripts/manifest.py
	python3 scripts/manifest.py write $(@D) --run "make handoff" --source $(TOP)/final.def \
	    --source $(CHANNEL)/final.gds $(TOP_ORIGINS)

# Time the top from its views at SS and FF, one corner a session, against the flow's figures.
# $(call check_views,CORNER,LOG,HANDOFF_FOLDER)
CHECK_VIEWS_ENV = MACRO_LIST=$(MACRO_LIST) CHECK_FLOW_LOG=$(TOP)/9_finish.log \
                  CHECK_FLOW_SUMMARY=$(TOP)/reports/final_summary.txt CHECK_FLAT=$(FLAT)
check_views = $(CHECK_VIEWS_ENV) CHECK_HANDOFF=$(3) CHECK_CORNER=$(1) \
              openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_views.tcl 2>&1 | tee $(2)

check-views: $(HANDOFF_CHANNEL)/manifest.tsv $(HANDOFF_TOP)/manifest.tsv
	mkdir -p $(HANDOFF_LOGS)
	$(call check_views,SS,$(HANDOFF_LOGS)/check_views_ss.log,$(HANDOFF))
	$(call check_views,FF,$(HANDOFF_LOGS)/check_views_ff.log,$(HANDOFF))

# Faulty hand-offs that the check must refuse: a setup uncertainty 20 ps above the flow's in the
# top's func constraints, and a manifest with a wrong checksum.
VIEWS_BAD := $(HANDOFF)/bad
test-check-views: $(HANDOFF_CHANNEL)/manifest.tsv $(HANDOFF_TOP)/manifest.tsv
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/uncertainty $(VIEWS_BAD)/checksum
	cp -as $(abspath $(HANDOFF_CHANNEL) $(HANDOFF_TOP)) $(VIEWS_BAD)/uncertainty/
	rm $(VIEWS_BAD)/uncertainty/dipper_siel/dipper_siel_func.sdc $(VIEWS_BAD)/uncertainty/dipper_siel/manifest.tsv
	cat $(HANDOFF_TOP)/dipper_siel_func.sdc tests/cases/views_bad/uncertainty.sdc \
	    > $(VIEWS_BAD)/uncertainty/dipper_siel/dipper_siel_func.sdc
	python3 scripts/manifest.py write $(VIEWS_BAD)/uncertainty/dipper_siel --run "make test-check-views" $(TOP_ORIGINS)
	! $(call check_views,SS,$(VIEWS_BAD)/uncertainty.log,$(VIEWS_BAD)/uncertainty)
	grep -q "FAIL SS setup views .* beyond 5.0 ps" $(VIEWS_BAD)/uncertainty.log
	cp -as $(abspath $(HANDOFF_CHANNEL) $(HANDOFF_TOP)) $(VIEWS_BAD)/checksum/
	rm $(VIEWS_BAD)/checksum/dipper_siel/manifest.tsv
	cp tests/cases/views_bad/manifest.tsv $(VIEWS_BAD)/checksum/dipper_siel/manifest.tsv
	! $(call check_views,FF,$(VIEWS_BAD)/checksum.log,$(VIEWS_BAD)/checksum)
	grep -qE "dipper_siel.v has [0-9]+ bytes, the manifest 1$$" $(VIEWS_BAD)/checksum.log
	@echo "view check refused tests/cases/views_bad as it should"

# A written SDC that sources a helper, names files and has a port delay without its register
# and a clock that is not propagated, and a netlist with a tap, which the hand-off must refuse.
test-handoff-checks:
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_LOGS)/bad.sdc
	! tclsh scripts/clean_sdc.tcl tests/cases/handoff_bad/written.sdc $(HANDOFF_LOGS)/bad.sdc dipper_siel func \
	    2>&1 | tee $(HANDOFF_LOGS)/clean_sdc_test.log
	grep -q "clean_sdc: 5 faults" $(HANDOFF_LOGS)/clean_sdc_test.log
	grep -q "FAIL clock reg_clk is not propagated" $(HANDOFF_LOGS)/clean_sdc_test.log
	test ! -e $(HANDOFF_LOGS)/bad.sdc
	! $(call physical_cells,tests/cases/handoff_bad/tapcell.v) 2>&1 | tee $(HANDOFF_LOGS)/netlist_test.log
	grep -q "physical cell TAPCELL_ASAP7_75t_L" $(HANDOFF_LOGS)/netlist_test.log
	@echo "hand-off checks refused tests/cases/handoff_bad as they should"
