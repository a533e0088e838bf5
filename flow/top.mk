# ------------------------------------------------------------------
# top.mk
# Layout stages and hand-off of the top level
# ------------------------------------------------------------------

# Included by the Makefile after the partition's rules, whose stamp
# macro, level folders and hand-off views it uses.

# ==================================================================
# Partition views
# ==================================================================

# The top is built on the routed partition's abstract and its timing
# view of each corner
CHAN_VIEWS := $(CHAN)/views/mcs_chan.lef $(CHAN)/views/mcs_chan_slow.lib $(CHAN)/views/mcs_chan_fast.lib

# Partition power for the top's drop estimate
$(TOP)/partition_power.stamp: $(CHAN)/final.odb FORCE
	$(call stamp,$@,$(CHAN)/final.odb $(CHAN)/final.spef flow/top_partition_power.tcl flow/library.tcl constraints/mcs_chan_func.sdc,$(LAYOUT_WORDS))

$(TOP)/mcs_chan_power.txt: $(TOP)/partition_power.stamp
	LEVEL=mcs_chan PARTITION_POWER=$@ $(LAYOUT) -log $(TOP)/partition_power.log flow/top_partition_power.tcl > /dev/null

# ==================================================================
# SRAM views
# ==================================================================

# Run-time copy of the register file's abstract, whose supply bars
# clear its pins
TOP_MACRO_VIEWS := $(TOP)/fakeregfile_128x64.lef

$(TOP)/fakeregfile_128x64.lef: flow/top_regfile_lef.py
	@mkdir -p $(TOP)
	python3 flow/top_regfile_lef.py $@ > $(TOP)/regfile_lef.log 2>&1

# ==================================================================
# Stages
# ==================================================================

TOP_LAYOUT_INPUTS := flow/library.tcl flow/settings/mcs_top.tcl constraints/mcs_top_func.sdc

# Stages behind the clock tree time both modes at both corners
TOP_TIMED := flow/top_modes.tcl flow/modes.tcl flow/top_reports.tcl constraints/mcs_top_shift.sdc \
             tools/layout_settings.tcl

# Each stage writes build/mcs_top/STAGE.odb and .def from flow/SCRIPT.tcl
# $(call top_stage,STAGE,SCRIPT,PREVIOUS OUTPUT,OTHER INPUTS)
define top_stage
$(TOP)/$(1).stamp: $(3) $(CHAN_VIEWS) $(TOP_MACRO_VIEWS) FORCE
	$$(call stamp,$$@,$(3) flow/$(2).tcl $(4) $(CHAN_VIEWS) $(TOP_MACRO_VIEWS) $(TOP_LAYOUT_INPUTS),$(LAYOUT_WORDS))

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	$$(call layout_stage,mcs_top,$(2))
endef

$(eval $(call top_stage,floorplan,top_floorplan,$(TOP)/synth.v))
$(eval $(call top_stage,grid,top_grid,$(TOP)/floorplan.odb))
$(eval $(call top_stage,scan_swap,scan_swap,$(TOP)/grid.odb))
$(eval $(call top_stage,global_place,top_global_place,$(TOP)/scan_swap.odb))
$(eval $(call top_stage,scan_stitch,top_scan_stitch,$(TOP)/global_place.odb))
$(eval $(call top_stage,detail_place,top_detail_place,$(TOP)/scan_stitch.odb,flow/top_reports.tcl))
$(eval $(call top_stage,clock_tree,top_clock_tree,$(TOP)/detail_place.odb,$(TOP_TIMED)))
$(eval $(call top_stage,scan_order,top_scan_order,$(TOP)/clock_tree.odb,$(TOP_TIMED)))
$(eval $(call top_stage,global_route,top_global_route,$(TOP)/scan_order.odb,$(TOP_TIMED)))
$(eval $(call top_stage,detail_route,top_detail_route,$(TOP)/global_route.odb,$(TOP_TIMED)))
$(eval $(call top_stage,eco,top_eco,$(TOP)/detail_route.odb,$(TOP_TIMED)))
$(eval $(call top_stage,finish,top_finish,$(TOP)/eco.odb,$(TOP_TIMED)))

# The finish stage also writes the final database, DEF, netlists and
# parasitics
TOP_FINAL := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_power.v $(TOP)/final.spef
$(TOP_FINAL): $(TOP)/finish.odb ;

# Global route and drop estimate on the placed top, saving no layout
$(TOP)/route_check.stamp: $(TOP)/detail_place.odb $(CHAN_VIEWS) $(TOP)/mcs_chan_power.txt FORCE
	$(call stamp,$@,$(TOP)/detail_place.odb $(TOP)/mcs_chan_power.txt flow/top_route_check.tcl flow/top_reports.tcl $(CHAN_VIEWS) $(TOP_LAYOUT_INPUTS),$(LAYOUT_WORDS))

$(TOP)/route_check/ir_drop.txt: $(TOP)/route_check.stamp
	$(call layout_stage,mcs_top,top_route_check)

# ==================================================================
# Top hand-off
# ==================================================================

# The partition's GDS is merged into the top's eight instances
$(TOP)/gds.stamp: $(TOP)/final.def $(CHAN)/final.gds FORCE
	$(call stamp,$@,$(TOP)/final.def $(CHAN)/final.gds $(CHAN_VIEWS) $(TOP_MACRO_VIEWS) flow/top_gds.py,$(GDS_WORDS))

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(GDS_MERGE) flow/top_gds.py $(TOP)/final.def $(CHAN)/final.gds $@ > $(TOP)/gds.log 2>&1

# Each corner's timing view is written in a session of its own
TOP_CORNERS := slow fast typical
TOP_HANDOFF := $(TOP)/views/mcs_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP)/views/mcs_top_$(corner).lib)

$(TOP)/views.stamp: $(TOP)/finish.odb FORCE
	$(call stamp,$@,$(TOP_FINAL) $(CHAN_VIEWS) $(CHAN)/views/mcs_chan_typical.lib flow/views.tcl flow/library.tcl constraints/mcs_top_func.sdc,$(LAYOUT_WORDS))

$(TOP_HANDOFF) &: $(TOP)/views.stamp
	$(foreach corner,$(TOP_CORNERS),CORNER=$(corner) LEVEL=mcs_top $(LAYOUT) -log $(TOP)/views_$(corner).log flow/views.tcl > /dev/null &&) true

# Insertion and skew of every clock on the final layout, one corner a
# session
TOP_TREE := $(TOP)/finish/clocks_slow.txt $(TOP)/finish/clocks_fast.txt

$(TOP)/finish/clocks_%.txt: $(TOP)/finish.odb $(CHAN_VIEWS) flow/top_tree_report.tcl scripts/clock_report.tcl
	CORNER=$* LEVEL=mcs_top $(LAYOUT) -log $(TOP)/tree_report_$*.log flow/top_tree_report.tcl > /dev/null

# Worst clock pin slew by clock at the typical corner, where sign-off
# holds it to 60 ps
TOP_TREE += $(TOP)/finish/clock_slew_typical.txt

$(TOP)/finish/clock_slew_typical.txt: $(TOP)/finish.odb $(CHAN_VIEWS) $(CHAN)/views/mcs_chan_typical.lib flow/top_clock_slew.tcl
	CORNER=typical LEVEL=mcs_top $(LAYOUT) -log $(TOP)/clock_slew_typical.log flow/top_clock_slew.tcl > /dev/null

# ==================================================================
# Pictures
# ==================================================================

$(TOP)/placed.png: $(TOP)/detail_place.def flow/top_picture.tcl
	PICTURE_DEF=$(TOP)/detail_place.def PICTURE_PNG=$@ PICTURE_WIDTH=3000 \
	    $(PICTURE) -log $(TOP)/placed_picture.log flow/top_picture.tcl > /dev/null

$(TOP)/final.png: $(TOP)/final.def flow/top_picture.tcl
	PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=3000 \
	    $(PICTURE) -log $(TOP)/picture.log flow/top_picture.tcl > /dev/null

# Small copy for the README
$(TOP)/final_small.png: $(TOP)/final.def flow/top_picture.tcl
	PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	    $(PICTURE) -log $(TOP)/picture_small.log flow/top_picture.tcl > /dev/null

# ==================================================================
# Targets
# ==================================================================

.PHONY: floorplan-top grid-top swap-top gplace-top stitch-top place-top cts-top order-top groute-top \
        route-top eco-top finish-top gds-top views-top tree-top picture-top \
        route-check-top top
floorplan-top:   $(TOP)/floorplan.odb
grid-top:        $(TOP)/grid.odb
swap-top:        $(TOP)/scan_swap.odb
gplace-top:      $(TOP)/global_place.odb
stitch-top:      $(TOP)/scan_stitch.odb
place-top:       $(TOP)/detail_place.odb
cts-top:         $(TOP)/clock_tree.odb
order-top:       $(TOP)/scan_order.odb
groute-top:      $(TOP)/global_route.odb
route-top:       $(TOP)/detail_route.odb
eco-top:         $(TOP)/eco.odb
finish-top:      $(TOP_FINAL)
gds-top:         $(TOP)/final.gds
views-top:       $(TOP_HANDOFF)
tree-top:        $(TOP_TREE)
picture-top:     $(TOP)/final.png $(TOP)/final_small.png
route-check-top: $(TOP)/route_check/ir_drop.txt
top:             gds-top views-top tree-top picture-top

# The README's picture is the small one, copied into doc/ and committed
.PHONY: readme-picture
readme-picture: $(TOP)/final_small.png
	cp $< doc/layout.png
