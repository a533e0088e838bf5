# ------------------------------------------------------------------
# release.mk
# Release 1.3 laid out by the 1.1 flow on the patched copy
# ------------------------------------------------------------------

# Included by the Makefile after patch_source.mk. The release tree is a
# copy of the project's flow, constraints and scripts with the patched
# sources in place of rtl, tb and model. Its build folder is the tree
# itself, so the layouts land in build/release_1_3/mcs_chan and
# build/release_1_3/mcs_top, and the 1.1 folders are never written.
RELEASE_TREE := build/release_1_3
RELEASE_COPY  := Makefile constraints designs design.json design_eco.json flow formal scripts signoff tests tools
RELEASE_FILES := $(shell find $(RELEASE_COPY) -type f | LC_ALL=C sort)

CHAN_ECO := $(RELEASE_TREE)/mcs_chan
TOP_ECO  := $(RELEASE_TREE)/mcs_top

# The stamp holds the copied files and the patched copy's own stamp,
# which holds the sources and the patches
$(RELEASE_TREE)/tree.stamp: $(ECO_SOURCE)/copied FORCE
	$(call stamp,$@,$(RELEASE_FILES) $(ECO_SOURCE_STAMP),copy)

$(RELEASE_TREE)/copied: $(RELEASE_TREE)/tree.stamp
	rm -rf $(addprefix $(RELEASE_TREE)/,$(RELEASE_COPY) rtl tb model)
	cp -r $(RELEASE_COPY) $(RELEASE_TREE)/
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(RELEASE_TREE)/
	ln -sfn . $(RELEASE_TREE)/build
	touch $@

# ==================================================================
# Layout
# ==================================================================

# Each level runs through the tree's own make with the layout's thread
# count, so that its stamps and results are those of a 1.1 build. The
# checks keep their own thread counts. The tree is no repository, so it
# takes the commit of this checkout.
RELEASE_CHECK_MAKE = $(MAKE) --no-print-directory -j1 -C $(RELEASE_TREE) HANDOFF_COMMIT=$(HANDOFF_COMMIT)
RELEASE_MAKE       = $(RELEASE_CHECK_MAKE) THREADS=$(THREADS)

.PHONY: release-tree chan-eco top-eco
release-tree: $(RELEASE_TREE)/copied

chan-eco: $(RELEASE_TREE)/copied
	$(RELEASE_MAKE) chan

top-eco: chan-eco
	$(RELEASE_MAKE) top

# The partition's abstract must stay that of 1.1, byte for byte, so
# that the top's floorplan and pins hold
.PHONY: eco-lef
eco-lef:
	python3 scripts/lef_equal.py $(CHAN)/views/mcs_chan.lef $(CHAN_ECO)/views/mcs_chan.lef

# ==================================================================
# Checks, equivalence and hand-off
# ==================================================================

# The 1.1 checks, lane reports and hand-off run in the tree on its own
# layouts, with the sign-off reports of the release configurations
RELEASE_SIGNOFF := CHAN_SIGNOFF=$(CURDIR)/build/signoff/mcs_chan_eco/report.json \
                   TOP_SIGNOFF=$(CURDIR)/build/signoff/mcs_top_eco/report.json
RELEASE_COMMIT   = LAYOUT_COMMIT=$(LAYOUT_COMMIT) LAYOUT_RUN=$(LAYOUT_RUN) HANDOFF_RUN=$(HANDOFF_RUN)

.PHONY: own-checks-eco own-faults-eco eqcheck-chan-eco eqcheck-chan-eco-fault handoff-eco lanes-eco
own-checks-eco: $(RELEASE_TREE)/copied
	$(RELEASE_CHECK_MAKE) $(RELEASE_SIGNOFF) CHECKS_DIR=checks own-checks

own-faults-eco: $(RELEASE_TREE)/copied
	$(RELEASE_CHECK_MAKE) $(RELEASE_SIGNOFF) CHECKS_DIR=checks own-faults

# The partition's stitched netlist against the patched RTL
eqcheck-chan-eco: $(RELEASE_TREE)/copied
	$(RELEASE_CHECK_MAKE) EQUIVALENCE_DIR=eqcheck/chan eqcheck-chan

eqcheck-chan-eco-fault: $(RELEASE_TREE)/copied
	$(RELEASE_CHECK_MAKE) EQUIVALENCE_DIR=eqcheck/chan eqcheck-chan-fault

handoff-eco: $(RELEASE_TREE)/copied
	$(RELEASE_CHECK_MAKE) $(RELEASE_COMMIT) HANDOFF_DIR=handoff handoff

lanes-eco: $(RELEASE_TREE)/copied
	$(RELEASE_CHECK_MAKE) LANES_DIR=lanes lanes
