# ------------------------------------------------------------------
# top.mk
# Layout stages of the top level
# ------------------------------------------------------------------

# Included by the Makefile after the partition's rules, whose stamp
# macro and level folders it uses.

TOP_FLOW := build/top_flow

# ==================================================================
# Partition views
# ==================================================================

# Abstract and slow timing view of the placed partition. They stand
# for the partition until it has views of its own from routing.
CHAN_VIEWS := $(CHAN)/mcs_chan.lef $(CHAN)/mcs_chan_ss.lib

$(TOP_FLOW)/partition_view.stamp: $(CHAN)/detail_place.odb FORCE
	$(call stamp,$@,$(CHAN)/detail_place.odb flow/top_partition_view.tcl flow/library.tcl constraints/mcs_chan_func.sdc,$(LAYOUT_VERSION))

$(CHAN_VIEWS) &: $(TOP_FLOW)/partition_view.stamp
	LEVEL=mcs_chan PARTITION_STAGE=detail_place PARTITION_VIEWS=$(TOP_FLOW) \
	    $(LAYOUT) -log $(TOP_FLOW)/partition_view.log flow/top_partition_view.tcl > /dev/null

# ==================================================================
# Stages
# ==================================================================

TOP_LAYOUT_INPUTS := flow/library.tcl flow/settings/mcs_top.tcl constraints/mcs_top_func.sdc tools/tools.mk

# Each stage writes build/mcs_top/STAGE.odb and .def from flow/SCRIPT.tcl
# $(call top_stage,STAGE,SCRIPT,PREVIOUS OUTPUT,OTHER INPUTS)
define top_stage
$(TOP)/$(1).stamp: $(3) $(CHAN_VIEWS) FORCE
	$$(call stamp,$$@,$(3) flow/$(2).tcl $(4) $(CHAN_VIEWS) $(TOP_LAYOUT_INPUTS),$(LAYOUT_VERSION))

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	$$(call layout_stage,mcs_top,$(2))
endef

$(eval $(call top_stage,floorplan,top_floorplan,$(TOP)/synth.v))
$(eval $(call top_stage,grid,top_grid,$(TOP)/floorplan.odb))
$(eval $(call top_stage,scan_swap,scan_swap,$(TOP)/grid.odb))
$(eval $(call top_stage,global_place,top_global_place,$(TOP)/scan_swap.odb))
$(eval $(call top_stage,detail_place,top_detail_place,$(TOP)/global_place.odb,flow/top_reports.tcl))

# The clock tree trial is kept off the main path
$(eval $(call top_stage,clock_trial,top_clock_trial,$(TOP)/detail_place.odb,flow/top_reports.tcl scripts/clock_report.tcl))

# Global route and drop estimate on the placed top, saving no layout
$(TOP)/route_check.stamp: $(TOP)/detail_place.odb $(CHAN_VIEWS) FORCE
	$(call stamp,$@,$(TOP)/detail_place.odb flow/top_route_check.tcl flow/top_reports.tcl $(CHAN_VIEWS) $(TOP_LAYOUT_INPUTS),$(LAYOUT_VERSION))

$(TOP)/route_check/ir_drop.txt: $(TOP)/route_check.stamp
	$(call layout_stage,mcs_top,top_route_check)

# ==================================================================
# Picture
# ==================================================================

PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

$(TOP)/placed.png: $(TOP)/detail_place.odb flow/top_picture.tcl
	PICTURE_DEF=$(TOP)/detail_place.def PICTURE_PNG=$@ \
	    $(PICTURE) -log $(TOP_FLOW)/picture.log flow/top_picture.tcl > /dev/null

# ==================================================================
# Targets
# ==================================================================

.PHONY: views-chan floorplan-top grid-top swap-top gplace-top place-top clock-trial-top \
        route-check-top picture-top
views-chan:      $(CHAN_VIEWS)
floorplan-top:   $(TOP)/floorplan.odb
grid-top:        $(TOP)/grid.odb
swap-top:        $(TOP)/scan_swap.odb
gplace-top:      $(TOP)/global_place.odb
place-top:       $(TOP)/detail_place.odb
clock-trial-top: $(TOP)/clock_trial.odb
route-check-top: $(TOP)/route_check/ir_drop.txt
picture-top:     $(TOP)/placed.png
