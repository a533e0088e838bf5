# ------------------------------------------------------------------
# patch_top.mk
# Top level of release 1.2 on the ECO partition
# ------------------------------------------------------------------

# Included by the Makefile after the 1.1 rules and the partition ECO.
# The top's own layout stays that of release 1.1. Its database,
# netlists and parasitics are copied, the ECO partition's GDS is merged
# into the eight instances in place of the old, and the top's timing
# views are written again on the ECO partition's views.

TOP_ECO       := build/mcs_top_eco
CHAN_ECO      ?= build/mcs_chan_eco
CHAN_ECO_LEF  := $(CHAN_ECO)/views/mcs_chan.lef
CHAN_ECO_LIBS := $(foreach corner,slow fast typical,$(CHAN_ECO)/views/mcs_chan_$(corner).lib)

# ==================================================================
# Frozen layout
# ==================================================================

TOP_ECO_COPIES := final.odb final.def final.v final_power.v final.spef synth.v

$(addprefix $(TOP_ECO)/,$(TOP_ECO_COPIES)): $(TOP_ECO)/%: $(TOP)/%
	@mkdir -p $(TOP_ECO)
	cp $< $@

# ==================================================================
# GDS
# ==================================================================

# The merge reads the partition's abstract of release 1.1, which the
# ECO keeps byte for byte (checked by eco-lef)
$(TOP_ECO)/gds.stamp: $(TOP_ECO)/final.def $(CHAN_ECO)/final.gds FORCE
	$(call stamp,$@,$(TOP_ECO)/final.def $(CHAN_ECO)/final.gds $(CHAN_ECO_LEF) $(TOP_MACRO_VIEWS) flow/top_gds.py,$(GDS_WORDS))

$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.stamp
	$(GDS_MERGE) flow/top_gds.py $(TOP_ECO)/final.def $(CHAN_ECO)/final.gds $@ > $(TOP_ECO)/gds.log 2>&1

# ==================================================================
# Timing views
# ==================================================================

TOP_ECO_CORNERS := slow fast typical
TOP_ECO_HANDOFF := $(TOP_ECO)/views/mcs_top.lef $(foreach corner,$(TOP_ECO_CORNERS),$(TOP_ECO)/views/mcs_top_$(corner).lib)
TOP_ECO_FILES   := $(addprefix $(TOP_ECO)/,final.odb final.spef)

$(TOP_ECO)/views.stamp: $(TOP_ECO_FILES) $(CHAN_ECO_LIBS) FORCE
	$(call stamp,$@,$(TOP_ECO_FILES) $(CHAN_ECO_LEF) $(CHAN_ECO_LIBS) flow/patch_top_views.tcl flow/patch_library.tcl constraints/mcs_top_func.sdc,$(LAYOUT_WORDS) $(CHAN_ECO))

$(TOP_ECO_HANDOFF) &: $(TOP_ECO)/views.stamp
	$(foreach corner,$(TOP_ECO_CORNERS),CORNER=$(corner) LEVEL=mcs_top PARTITION_VIEWS=$(CHAN_ECO)/views $(LAYOUT) -log $(TOP_ECO)/views_$(corner).log flow/patch_top_views.tcl > /dev/null &&) true

# ==================================================================
# Targets
# ==================================================================

.PHONY: top-eco gds-top-eco views-top-eco
gds-top-eco:   $(TOP_ECO)/final.gds
views-top-eco: $(TOP_ECO_HANDOFF)
top-eco:       $(addprefix $(TOP_ECO)/,$(TOP_ECO_COPIES)) gds-top-eco views-top-eco
