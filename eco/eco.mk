# ECOs: release 1.1 on the routed layout of release 1.0, release 1.2 on that of release 1.1

# Each level starts from release 1.0's database before fill, as make release-1.0 rebuilds it.
ECO_START_CHANNEL := $(RELEASE_1_0_BUILD)/dipper_channel/8_eco_timing.odb
ECO_START_TOP := $(RELEASE_1_0_BUILD)/dipper_siel/8_eco_timing.odb
ECO_INPUTS := eco/round.tcl eco/spares.tcl eco/patch_cells.tcl flow/clock_balance.tcl
ECO_1_1 := ECO_CHANGE_STAGE=10_eco_change ECO_TIMING_STAGE=11_eco_timing ECO_SPARES=1

.PHONY: channel-eco top-eco top-eco-1.2
channel-eco: $(CHANNEL)/11_eco_timing.odb
top-eco: $(TOP)/11_eco_timing.odb

# partition: spare clusters, then a timing round
$(CHANNEL)/10_eco_change.odb: $(RELEASE_1_0)/sums.ok $(MACRO_LIST) eco/change.tcl $(ECO_INPUTS) $(ROUTE_INPUTS)
	mkdir -p $(CHANNEL)
	$(ROUTE_ENV) $(ECO_1_1) ECO_START=$(ECO_START_CHANNEL) $(call layout_stage,eco/change.tcl,$(CHANNEL)/10_eco_change.log)

$(CHANNEL)/11_eco_timing.odb: $(CHANNEL)/10_eco_change.odb eco/timing.tcl $(ECO_INPUTS) $(ROUTE_INPUTS)
	$(ROUTE_ENV) $(ECO_1_1) $(call layout_stage,eco/timing.tcl,$(CHANNEL)/11_eco_timing.log)

# top: the revision patch and spare clusters, then a timing round, on the partition's new views
$(TOP)/10_eco_change.odb: $(RELEASE_1_0)/sums.ok $(MACRO_LIST) eco/change.tcl eco/revision_patch.tcl $(ECO_INPUTS) $(TOP_ROUTE_INPUTS)
	mkdir -p $(TOP)
	$(TOP_ROUTE_ENV) $(ECO_1_1) ECO_START=$(ECO_START_TOP) ECO_PATCH=eco/revision_patch.tcl \
	    $(call layout_stage,eco/change.tcl,$(TOP)/10_eco_change.log)

$(TOP)/11_eco_timing.odb: $(TOP)/10_eco_change.odb eco/timing.tcl $(ECO_INPUTS) $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(ECO_1_1) $(call layout_stage,eco/timing.tcl,$(TOP)/11_eco_timing.log)

# Release 1.2 on the top alone: the core reset flag and layout revision 2, then a timing round.
# Its start must be release 1.1's database before fill, whose sum flow/release_1_1.sha256
# took from the build that gave release 1.1's recorded final files.
ECO_1_2 := ECO_CHANGE_STAGE=12_eco_change ECO_TIMING_STAGE=13_eco_timing ECO_SPARES=0
top-eco-1.2: $(TOP)/13_eco_timing.odb

$(TOP)/release_1_1.ok: $(TOP)/11_eco_timing.def flow/release_1_1.sha256
	sha256sum -c flow/release_1_1.sha256
	touch $@

# The sum check must refuse a start that differs from release 1.1.
.PHONY: test-release-1.1-sums
test-release-1.1-sums:
	mkdir -p $(BUILD)/flow-scratch/sums-1.1/build/dipper_siel
	echo changed > $(BUILD)/flow-scratch/sums-1.1/build/dipper_siel/11_eco_timing.def
	! (cd $(BUILD)/flow-scratch/sums-1.1 && sha256sum -c $(CURDIR)/flow/release_1_1.sha256)
	@echo "release 1.1 sum check refused a changed start as it should"

$(TOP)/12_eco_change.odb: $(TOP)/release_1_1.ok eco/change.tcl eco/status_patch.tcl $(ECO_INPUTS) $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(ECO_1_2) ECO_START=$(TOP)/11_eco_timing.odb ECO_PATCH=eco/status_patch.tcl \
	    $(call layout_stage,eco/change.tcl,$(TOP)/12_eco_change.log)

$(TOP)/13_eco_timing.odb: $(TOP)/12_eco_change.odb eco/timing.tcl $(ECO_INPUTS) $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(ECO_1_2) $(call layout_stage,eco/timing.tcl,$(TOP)/13_eco_timing.log)

# pictures of each level with its spare clusters and the revision patch framed
.PHONY: spare-pictures
spare-pictures: $(CHANNEL)/dipper_channel_spares.png $(TOP)/dipper_siel_spares.png

$(CHANNEL)/dipper_channel_spares.png: $(CHANNEL)/final.gds $(CHANNEL)/final.def flow/spare_picture.py
	python3 flow/spare_picture.py $(CHANNEL)/final.gds $(CHANNEL)/final.def $@ 900

$(TOP)/dipper_siel_spares.png: $(TOP)/final.gds $(TOP)/final.def flow/spare_picture.py
	python3 flow/spare_picture.py $(TOP)/final.gds $(TOP)/final.def $@ 1000
