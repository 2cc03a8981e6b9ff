# ECO of release 1.1 on the routed layout of release 1.0

# Each level starts from release 1.0's database before fill, as make release-1.0 rebuilds it.
ECO_START_CHANNEL := $(RELEASE_1_0_BUILD)/dipper_channel/8_eco_timing.odb
ECO_START_TOP := $(RELEASE_1_0_BUILD)/dipper_siel/8_eco_timing.odb
ECO_INPUTS := eco/round.tcl eco/spares.tcl flow/clock_balance.tcl

.PHONY: channel-eco top-eco
channel-eco: $(CHANNEL)/11_eco_timing.odb
top-eco: $(TOP)/11_eco_timing.odb

# partition: spare clusters, then a timing round
$(CHANNEL)/10_eco_change.odb: $(RELEASE_1_0)/sums.ok $(MACRO_LIST) eco/change.tcl $(ECO_INPUTS) $(ROUTE_INPUTS)
	mkdir -p $(CHANNEL)
	$(ROUTE_ENV) ECO_START=$(ECO_START_CHANNEL) $(call layout_stage,eco/change.tcl,$(CHANNEL)/10_eco_change.log)

$(CHANNEL)/11_eco_timing.odb: $(CHANNEL)/10_eco_change.odb eco/timing.tcl $(ECO_INPUTS) $(ROUTE_INPUTS)
	$(ROUTE_ENV) $(call layout_stage,eco/timing.tcl,$(CHANNEL)/11_eco_timing.log)

# top: the revision patch and spare clusters, then a timing round, on the partition's new views
$(TOP)/10_eco_change.odb: $(RELEASE_1_0)/sums.ok $(MACRO_LIST) eco/change.tcl eco/revision_patch.tcl $(ECO_INPUTS) $(TOP_ROUTE_INPUTS)
	mkdir -p $(TOP)
	$(TOP_ROUTE_ENV) ECO_START=$(ECO_START_TOP) $(call layout_stage,eco/change.tcl,$(TOP)/10_eco_change.log)

$(TOP)/11_eco_timing.odb: $(TOP)/10_eco_change.odb eco/timing.tcl $(ECO_INPUTS) $(TOP_ROUTE_INPUTS)
	$(TOP_ROUTE_ENV) $(call layout_stage,eco/timing.tcl,$(TOP)/11_eco_timing.log)

# pictures of each level with its spare clusters and the revision patch framed
.PHONY: spare-pictures
spare-pictures: $(CHANNEL)/dipper_channel_spares.png $(TOP)/dipper_siel_spares.png

$(CHANNEL)/dipper_channel_spares.png: $(CHANNEL)/final.gds $(CHANNEL)/final.def flow/spare_picture.py
	python3 flow/spare_picture.py $(CHANNEL)/final.gds $(CHANNEL)/final.def $@ 900

$(TOP)/dipper_siel_spares.png: $(TOP)/final.gds $(TOP)/final.def flow/spare_picture.py
	python3 flow/spare_picture.py $(TOP)/final.gds $(TOP)/final.def $@ 1000
