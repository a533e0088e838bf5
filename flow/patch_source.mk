# ------------------------------------------------------------------
# patch_source.mk
# Patched copy of the sources of the releases after 1.1
# ------------------------------------------------------------------

# The 1.1 sources stay as they are. Every patch in eco/ is applied in
# name order to a copy, which the release tree, the sign-off
# configurations of the release and CI read.
ECO_SOURCE       ?= build/mcs_chan_eco/src
ECO_SOURCE_STAMP := $(ECO_SOURCE).stamp
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS := rtl tb model
ECO_SOURCES    := $(shell find $(ECO_SOURCE_DIRS) -type f | LC_ALL=C sort)

$(ECO_SOURCE_STAMP): FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) flow/patch_source.mk,patch -p1)

$(ECO_SOURCE)/copied: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	$(foreach file,$(ECO_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $(file) &&) true
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/copied
