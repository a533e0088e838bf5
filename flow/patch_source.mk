# ------------------------------------------------------------------
# patch_source.mk
# Patched copy of the sources for release 1.2
# ------------------------------------------------------------------

# The 1.1 sources stay as they are. Every patch in eco/ is applied in
# name order to a copy under the partition's ECO folder, which the ECO
# synthesis, the ECO sign-off configurations and CI read.
CHAN_ECO       ?= build/mcs_chan_eco
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS := rtl tb model
ECO_SOURCES    := $(shell find $(ECO_SOURCE_DIRS) -type f | LC_ALL=C sort)

$(CHAN_ECO)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) flow/patch_source.mk,patch -p1)

$(CHAN_ECO)/src/copied: $(CHAN_ECO)/src.stamp
	rm -rf $(CHAN_ECO)/src
	mkdir -p $(CHAN_ECO)/src
	cp -r $(ECO_SOURCE_DIRS) $(CHAN_ECO)/src/
	$(foreach file,$(ECO_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(CHAN_ECO)/src < $(file) &&) true
	touch $@

.PHONY: eco-source
eco-source: $(CHAN_ECO)/src/copied
