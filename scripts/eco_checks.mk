# ------------------------------------------------------------------
# eco_checks.mk
# Project checks, lane targets and hand-off of the ECO layouts
# ------------------------------------------------------------------

# Included by the Makefile after checks.mk and handoff.mk. The targets
# run the release 1.1 checks and hand-off scripts on the ECO folders,
# read the layouts as they stand and never rebuild them. Nothing here
# writes into a 1.1 folder.

CHAN_ECO         ?= build/mcs_chan_eco
TOP_ECO          ?= build/mcs_top_eco
ECO_CHECKS_DIR   ?= build/checks_eco
ECO_LANES_DIR    ?= build/lanes_eco
ECO_HANDOFF_DIR  ?= build/handoff_eco
CHAN_ECO_SIGNOFF ?= build/signoff/mcs_chan_eco/report.json
TOP_ECO_SIGNOFF  ?= build/signoff/mcs_top_eco/report.json

# The 1.1 layouts give the start of the ECO and the lane figures that
# it keeps
CHAN_START_DIR := build/mcs_chan
TOP_START_DIR  := build/mcs_top
LANE_REFERENCE := scripts/lane_windows_1_1.txt

ECO_FAULTS_DIR := $(ECO_CHECKS_DIR)/faults

# Routed netlists and parasitics of the ECO, as the timing and scan
# scripts take them from the environment. No makefile uses these names.
ECO_INPUTS := CHAN_NETLIST=$(CHAN_ECO)/final.v CHAN_SPEF=$(CHAN_ECO)/final.spef \
              TOP_NETLIST=$(TOP_ECO)/final.v TOP_SPEF=$(TOP_ECO)/final.spef

# The 1.1 checks run again through the Makefile with the ECO folders in
# place of the 1.1 ones
ECO_CHECKS_MAKE = $(ECO_INPUTS) $(CHECKS_MAKE) CHAN=$(CHAN_ECO) TOP=$(TOP_ECO) CHECKS_DIR=$(ECO_CHECKS_DIR) \
                  CHAN_SIGNOFF=$(CHAN_ECO_SIGNOFF) TOP_SIGNOFF=$(TOP_ECO_SIGNOFF)

# Checks of checks.mk that read their inputs through those folders,
# then the ones that need an ECO rule of their own
ECO_SHARED_CHECKS := lane-window flat-timing slvt-share cell-count ir-total
ECO_OWN_CHECKS    := $(ECO_SHARED_CHECKS) utilization-eco four-state-eco scan-shift-eco lane-targets eco-cells top-frozen-eco
ECO_TARGETS       := utilization-eco four-state-eco scan-shift-eco lane-targets eco-cells top-frozen-eco \
                     $(addsuffix -fault,utilization-eco four-state-eco scan-shift-eco lane-targets eco-cells top-frozen-eco)

.PHONY: own-checks-eco own-faults-eco lanes-eco lane-reference tree-eco $(ECO_TARGETS) \
        handoff-eco handoff-eco-views handoff-eco-copies handoff-eco-manifest handoff-eco-load handoff-eco-pins

$(ECO_TARGETS): THREADS = $(CHECK_THREADS)
$(ECO_TARGETS): SIMULATOR_THREADS = $(CHECK_THREADS)
$(ECO_TARGETS): CHECKS_DIR = $(ECO_CHECKS_DIR)

# ==================================================================
# All checks
# ==================================================================

own-checks-eco:
	@$(ECO_CHECKS_MAKE) OWN_CHECKS="$(ECO_OWN_CHECKS)" own-checks

own-faults-eco:
	@$(ECO_CHECKS_MAKE) OWN_CHECKS="$(ECO_OWN_CHECKS)" own-faults

# ==================================================================
# Utilization
# ==================================================================

# The start of the ECO is the 1.1 start layout, so only the final
# figures are new
utilization-eco:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call utilization,mcs_chan,start,$(CHAN_START_DIR)/scan_swap.def); \
	$(call utilization,mcs_chan,final,$(CHAN_ECO)/final.def); \
	$(call utilization,mcs_top,start,$(TOP_START_DIR)/scan_swap.def); \
	CHAN_LEF=$(CHAN_ECO)/views/mcs_chan.lef $(call utilization,mcs_top,final,$(TOP_ECO)/final.def); \
	[ -z "$$failed" ]

utilization-eco-fault:
	@mkdir -p $(ECO_FAULTS_DIR)
	sed -f tests/cases/utilization_short_core.sed $(CHAN_START_DIR)/scan_swap.def > $(ECO_FAULTS_DIR)/utilization_short_core.def
	$(call expect_failure,$(ECO_FAULTS_DIR)/utilization.log,^FAIL  utilization mcs_chan start: [0-9.]+%,\
	    LEVEL=mcs_chan STAGE=start DEF=$(ECO_FAULTS_DIR)/utilization_short_core.def $(LAYOUT) scripts/utilization.tcl)

# ==================================================================
# Four-state simulation after reset
# ==================================================================

# The patched RTL, the patched synthesis and the ECO netlists
ECO_FOUR_STATE = SOURCE_DIR=$(CHAN_ECO)/src CHAN_SYNTH=$(CHAN_ECO)/synth.v TOP_SYNTH=$(TOP_ECO)/synth.v \
                 CHAN_FINAL=$(CHAN_ECO)/final.v TOP_FINAL=$(TOP_ECO)/final.v SIMULATE="$(FOUR_STATE_SIMULATE)"

four-state-eco:
	$(ECO_FOUR_STATE) scripts/four_state.sh $(ECO_CHECKS_DIR)/four_state rtl synth final

four-state-eco-fault:
	@mkdir -p $(ECO_FAULTS_DIR)
	sed -f tests/cases/four_state_floating_valid.sed $(CHAN_ECO)/synth.v > $(ECO_FAULTS_DIR)/four_state_floating_valid.v
	$(call expect_failure,$(ECO_FAULTS_DIR)/four_state.log,^FAIL  four_state synth: [0-9]+ of [0-9]+ samples unknown,\
	    $(ECO_FOUR_STATE) CHAN_SYNTH=$(ECO_FAULTS_DIR)/four_state_floating_valid.v \
	    scripts/four_state.sh $(ECO_FAULTS_DIR)/four_state synth)

# ==================================================================
# Scan shift
# ==================================================================

# The ECO stitches its new flip-flops into the 1.1 chains, so the
# chain lengths are traced from the ECO netlists. The traced reports
# take their netlist's time, because the shift script refuses a stitch
# report newer than its netlist.
ECO_CHAINS := $(ECO_CHECKS_DIR)/scan_chains
ECO_SCAN_SHIFT = $(ECO_INPUTS) CHAN_CHAINS=$(ECO_CHAINS)/mcs_chan.txt TOP_CHAINS=$(ECO_CHAINS)/mcs_top.txt \
                 SOURCE_DIR=$(CHAN_ECO)/src SIMULATE="$(SCAN_SHIFT_SIMULATE)"

# $(call trace_chains,NETLIST,REPORT)
trace_chains = python3 scripts/scan_chains.py $(1) $(2) && touch -r $(1) $(2)

scan-shift-eco:
	@mkdir -p $(ECO_CHAINS)
	@$(call trace_chains,$(CHAN_ECO)/final.v,$(ECO_CHAINS)/mcs_chan.txt)
	@$(call trace_chains,$(TOP_ECO)/final.v,$(ECO_CHAINS)/mcs_top.txt)
	$(ECO_SCAN_SHIFT) scripts/scan_shift.sh $(ECO_CHECKS_DIR)/scan_shift mcs_chan mcs_top

# One scan input of partition chain 1 tied low, with the chains traced
# from the intact netlist
scan-shift-eco-fault:
	@mkdir -p $(ECO_FAULTS_DIR)
	sed -f tests/cases/scan_shift_broken_chain.sed $(CHAN_ECO)/final.v > $(ECO_FAULTS_DIR)/scan_shift_broken_chain.v
	@$(call trace_chains,$(CHAN_ECO)/final.v,$(ECO_FAULTS_DIR)/scan_chains_mcs_chan.txt)
	@touch -r $(ECO_FAULTS_DIR)/scan_shift_broken_chain.v $(ECO_FAULTS_DIR)/scan_chains_mcs_chan.txt
	$(call expect_failure,$(ECO_FAULTS_DIR)/scan_shift.log,^FAIL  scan_shift mcs_chan chain 1:,\
	    $(ECO_SCAN_SHIFT) CHAN_NETLIST=$(ECO_FAULTS_DIR)/scan_shift_broken_chain.v \
	    CHAN_CHAINS=$(ECO_FAULTS_DIR)/scan_chains_mcs_chan.txt scripts/scan_shift.sh $(ECO_FAULTS_DIR)/scan_shift mcs_chan)

# ==================================================================
# Lane targets
# ==================================================================

# Reports older than the ECO netlists or parasitics were timed on an
# earlier layout and are refused
ECO_TIMED := $(CHAN_ECO)/final.v $(CHAN_ECO)/final.spef $(TOP_ECO)/final.v $(TOP_ECO)/final.spef

# The reports of lane-window, which runs ahead of this in own-checks-eco
lane-targets:
	python3 scripts/lane_targets.py $(LANE_REFERENCE) $(ECO_CHECKS_DIR) --with-partition --newer-than $(ECO_TIMED)

# One lane window 1.5 ps wider than 1.1's, which the lane window check
# itself passes, and a lane report missing
lane-targets-fault:
	@rm -rf $(ECO_FAULTS_DIR)/lanes && mkdir -p $(ECO_FAULTS_DIR)/lanes
	cp -p $(ECO_CHECKS_DIR)/lane_window_*.txt $(ECO_FAULTS_DIR)/lanes/
	awk -f tests/cases/lane_targets_wider_window.awk $(ECO_CHECKS_DIR)/lane_window_lane3_slow.txt \
	    > $(ECO_FAULTS_DIR)/lanes/lane_window_lane3_slow.txt
	$(call expect_failure,$(ECO_FAULTS_DIR)/lane_targets_window.log,^FAIL  lane_targets: .*lane3 slow \(window \+1\.5 ps\),\
	    python3 scripts/lane_targets.py $(LANE_REFERENCE) $(ECO_FAULTS_DIR)/lanes --with-partition)
	rm $(ECO_FAULTS_DIR)/lanes/lane_window_u_chan5_fast.txt
	$(call expect_failure,$(ECO_FAULTS_DIR)/lane_targets_missing.log,^FAIL  lane_targets: .*lane_window_u_chan5_fast.txt,\
	    python3 scripts/lane_targets.py $(LANE_REFERENCE) $(ECO_FAULTS_DIR)/lanes --with-partition)

# Every placement and corner, at the partition pins and at the top's
# pins, from the flat ECO top, then judged against 1.1
lanes-eco:
	@mkdir -p $(ECO_LANES_DIR)
	@rm -f $(ECO_LANES_DIR)/lane_window_*
	@status=0; \
	$(ECO_INPUTS) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lanes LANES_DIR=$(ECO_LANES_DIR) || status=1; \
	python3 scripts/lane_targets.py $(LANE_REFERENCE) $(ECO_LANES_DIR) --newer-than $(ECO_TIMED) \
	    > $(ECO_LANES_DIR)/lane_targets.txt 2>&1 || status=1; \
	cat $(ECO_LANES_DIR)/lane_targets.txt; exit $$status

# The reference is written once from the 1.1 reports of make lanes and
# make lane-window, and committed
lane-reference:
	python3 scripts/lane_targets.py $(LANE_REFERENCE) $(LANES_DIR) --write $(CHECKS_DIR)

# ==================================================================
# Cells and placement
# ==================================================================

eco-cells:
	@mkdir -p $(ECO_CHECKS_DIR)
	python3 scripts/eco_cells.py $(CHAN_START_DIR)/final.def $(CHAN_ECO)/final.def --report $(ECO_CHECKS_DIR)/eco_cells.txt

# One start cell shifted 8 nm, and 264 cells added
eco-cells-fault:
	@mkdir -p $(ECO_FAULTS_DIR)
	sed -f tests/cases/eco_cells_moved.sed $(CHAN_ECO)/final.def > $(ECO_FAULTS_DIR)/eco_cells_moved.def
	$(call expect_failure,$(ECO_FAULTS_DIR)/eco_cells_moved.log,^FAIL  eco_cells: .* 1 moved .*first moved u_busy,\
	    python3 scripts/eco_cells.py $(CHAN_START_DIR)/final.def $(ECO_FAULTS_DIR)/eco_cells_moved.def)
	awk -f tests/cases/eco_cells_added.awk $(CHAN_ECO)/final.def > $(ECO_FAULTS_DIR)/eco_cells_added.def
	$(call expect_failure,$(ECO_FAULTS_DIR)/eco_cells_added.log,^FAIL  eco_cells: cells [0-9]+ added .*too many added,\
	    python3 scripts/eco_cells.py $(CHAN_START_DIR)/final.def $(ECO_FAULTS_DIR)/eco_cells_added.def)

# ==================================================================
# Frozen top
# ==================================================================

# The top's own layout must be that of release 1.1 byte for byte. The
# sign-off command's frozen check refuses a start equal to the final
# layout, so this check compares the ECO top's files with R21's
# digests in its place.
TOP_FROZEN_FILES := final.odb final.def final.v final_power.v final.spef
TOP_FROZEN_MAP    = $(foreach name,$(TOP_FROZEN_FILES),--file mcs_top/$(name)=$(1)/$(name))

top-frozen-eco:
	python3 scripts/frozen_digests.py --build build --against $(FROZEN_DIGESTS) $(call TOP_FROZEN_MAP,$(TOP_ECO))

# One wire moved by one unit in a copy of the ECO top's DEF
top-frozen-eco-fault:
	@mkdir -p $(ECO_FAULTS_DIR)/top_frozen
	$(foreach name,$(filter-out final.def,$(TOP_FROZEN_FILES)),cp $(TOP_ECO)/$(name) $(ECO_FAULTS_DIR)/top_frozen/ &&) true
	sed -f tests/cases/top_frozen_moved_wire.sed $(TOP_ECO)/final.def > $(ECO_FAULTS_DIR)/top_frozen/final.def
	$(call expect_failure,$(ECO_FAULTS_DIR)/top_frozen.log,^FAIL  frozen_digests mcs_top/final.def: digest,\
	    python3 scripts/frozen_digests.py --build build --against $(FROZEN_DIGESTS) $(call TOP_FROZEN_MAP,$(ECO_FAULTS_DIR)/top_frozen))

# ==================================================================
# Clock tree reports
# ==================================================================

# The 1.1 report scripts, run with the ECO folders' views by
# scripts/eco_session.tcl. The top balances to the ECO partition's
# own insertion. The rules are left out of the checks' own make runs,
# where the 1.1 rules of top.mk already name the ECO folders.
ifneq ($(TOP),$(TOP_ECO))

ECO_SESSION := scripts/eco_session.tcl scripts/eco_library.tcl
ECO_TREE := $(CHAN_ECO)/finish/clock_clk_ch_slow.txt $(CHAN_ECO)/finish/clock_clk_ch_fast.txt \
            $(TOP_ECO)/finish/clocks_slow.txt $(TOP_ECO)/finish/clocks_fast.txt \
            $(TOP_ECO)/finish/clock_slew_typical.txt

# $(call eco_session,LEVEL,LEVEL FOLDER,SCRIPT,CORNER,LOG)
eco_session = LEVEL=$(1) LEVEL_DIR=$(2) CHAN_DIR=$(CHAN_ECO) SCRIPT=$(3) CORNER=$(4) \
    $(LAYOUT) -log $(5) scripts/eco_session.tcl > /dev/null

$(CHAN_ECO)/finish/clock_clk_ch_%.txt: $(CHAN_ECO)/final.odb flow/tree_report.tcl scripts/clock_report.tcl $(ECO_SESSION)
	@mkdir -p $(dir $@)
	$(call eco_session,mcs_chan,$(CHAN_ECO),flow/tree_report.tcl,$*,$(CHAN_ECO)/tree_report_$*.log)

$(TOP_ECO)/finish/clocks_%.txt: $(TOP_ECO)/final.odb $(CHAN_ECO)/finish/clock_clk_ch_%.txt flow/top_tree_report.tcl \
                                scripts/clock_report.tcl $(ECO_SESSION)
	@mkdir -p $(dir $@)
	$(call eco_session,mcs_top,$(TOP_ECO),flow/top_tree_report.tcl,$*,$(TOP_ECO)/tree_report_$*.log)

$(TOP_ECO)/finish/clock_slew_typical.txt: $(TOP_ECO)/final.odb $(CHAN_ECO)/views/mcs_chan_typical.lib \
                                          flow/top_clock_slew.tcl $(ECO_SESSION)
	@mkdir -p $(dir $@)
	$(call eco_session,mcs_top,$(TOP_ECO),flow/top_clock_slew.tcl,typical,$(TOP_ECO)/clock_slew_typical.log)

tree-eco: THREADS = $(CHECK_THREADS)
tree-eco: $(ECO_TREE)

endif

# ==================================================================
# Hand-off
# ==================================================================

# The same views, copies, manifest, load check and pin maps as make
# handoff, from the ECO folders. The manifest takes the commit and run
# variables of handoff.mk.
ECO_HANDOFF_LEVELS := mcs_chan:$(CHAN_ECO) mcs_top:$(TOP_ECO)

handoff-eco-views handoff-eco-load handoff-eco-pins: THREADS = $(HANDOFF_THREADS)

handoff-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-eco-views handoff-eco-copies
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-eco-manifest handoff-eco-load handoff-eco-pins

handoff-eco-views:
	@for entry in $(ECO_HANDOFF_LEVELS); do \
	    level=$${entry%%:*}; folder=$${entry#*:}; \
	    mkdir -p $(ECO_HANDOFF_DIR)/$$level/logs; \
	    for corner in $(HANDOFF_CORNERS); do \
	        for view in model func shift; do \
	            log=$(ECO_HANDOFF_DIR)/$$level/logs/views_$${corner}_$$view.log; \
	            VIEW=$$view HANDOFF=$(ECO_HANDOFF_DIR)/$$level \
	                $(call eco_session,$$level,$$folder,flow/handoff_views.tcl,$$corner,$$log) \
	                || { echo "FAIL  handoff views $$level $$corner $$view ($$log)"; exit 1; }; \
	            echo "PASS  handoff views $$level $$corner $$view"; \
	        done; \
	    done; \
	done

handoff-eco-copies:
	@for entry in $(ECO_HANDOFF_LEVELS); do \
	    level=$${entry%%:*}; folder=$${entry#*:}; \
	    mkdir -p $(ECO_HANDOFF_DIR)/$$level; \
	    cp $$folder/final.gds $(ECO_HANDOFF_DIR)/$$level/$$level.gds && \
	    cp $$folder/final.v $(ECO_HANDOFF_DIR)/$$level/$$level.v && \
	    cp $$folder/final_power.v $(ECO_HANDOFF_DIR)/$$level/$${level}_power.v || exit 1; \
	done

handoff-eco-manifest:
	tclsh flow/handoff_manifest.tcl $(ECO_HANDOFF_DIR) $(LAYOUT_COMMIT) $(LAYOUT_RUN) $(HANDOFF_COMMIT) $(HANDOFF_RUN)

handoff-eco-pins:
	@mkdir -p $(ECO_HANDOFF_DIR)/figures
	@for entry in $(ECO_HANDOFF_LEVELS); do \
	    level=$${entry%%:*}; folder=$${entry#*:}; \
	    LEVEL=$$level FIGURES=$(ECO_HANDOFF_DIR)/figures LAYOUT_DB=$$folder/final.odb CHAN_LEF=$(CHAN_ECO)/views/mcs_chan.lef \
	        $(LAYOUT) -log $(ECO_HANDOFF_DIR)/figures/pins_$$level.log flow/handoff_pins.tcl > /dev/null || exit 1; \
	    echo "PASS  handoff pins $$level ($(ECO_HANDOFF_DIR)/figures/pins_$$level.txt)"; \
	done

handoff-eco-load:
	@mkdir -p $(ECO_HANDOFF_DIR)/load
	@failed=0; \
	for entry in $(ECO_HANDOFF_LEVELS); do \
	    level=$${entry%%:*}; folder=$${entry#*:}; \
	    for corner in $(HANDOFF_CORNERS); do \
	        for run in model:func netlist:func netlist:shift; do \
	            check=$${run%%:*}; mode=$${run##*:}; \
	            log=$(ECO_HANDOFF_DIR)/load/$${level}_$${check}_$${mode}_$$corner.log; \
	            LAYOUT_DEF=$$folder/final.def \
	                $(call handoff_load,$$level,$$check,$$mode,$$corner,$(ECO_HANDOFF_DIR),$$log) || failed=1; \
	            grep -E '^(PASS|FAIL)  ' $$log || { echo "FAIL  handoff_load $$level $$check $$mode $$corner: no verdict"; failed=1; }; \
	        done; \
	    done; \
	    $(GDS_MERGE) flow/handoff_gds.py $(ECO_HANDOFF_DIR)/$$level/$$level.gds $$level $$folder/final.def \
	        $(ECO_HANDOFF_DIR)/load/$${level}_gds.txt || failed=1; \
	done; \
	exit $$failed
