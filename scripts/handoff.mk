# ------------------------------------------------------------------
# handoff.mk
# Hand-off views, their load check and lane reports
# ------------------------------------------------------------------

# Included by the Makefile. Like the project's checks, these targets
# read the routed layouts as they stand and never rebuild them, so each
# fails on a missing file. make signoff builds the layouts first.

ifndef LAYOUT
include tools/tools.mk
endif

CHAN ?= build/mcs_chan
TOP  ?= build/mcs_top

HANDOFF_DIR     ?= build/handoff
LANES_DIR       ?= build/lanes
HANDOFF_THREADS ?= 4

# The manifest names the commit and run that built each view. The
# layouts are taken to come from the checked-out commit unless
# LAYOUT_COMMIT and LAYOUT_RUN say otherwise.
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- flow scripts constraints || echo -modified)
LAYOUT_COMMIT  ?= $(HANDOFF_COMMIT)
LAYOUT_RUN     ?= make-signoff
HANDOFF_RUN    ?= make-handoff

HANDOFF_LEVELS  := mcs_chan mcs_top
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff handoff-views handoff-copies handoff-manifest handoff-load handoff-pins handoff-fault \
        lanes lanes-fault

handoff-views handoff-load handoff-pins handoff-fault lanes lanes-fault: THREADS = $(HANDOFF_THREADS)

handoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views handoff-copies
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-manifest handoff-load handoff-pins

# ==================================================================
# Views
# ==================================================================

# Timing model, abstract, parasitics and pin constraints, one corner
# and view a session. The model session of a corner extracts the
# parasitics that its two constraint sessions read.
handoff-views:
	@for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_DIR)/$$level/logs; \
	    for corner in $(HANDOFF_CORNERS); do \
	        for view in model func shift; do \
	            log=$(HANDOFF_DIR)/$$level/logs/views_$${corner}_$$view.log; \
	            LEVEL=$$level CORNER=$$corner VIEW=$$view HANDOFF=$(HANDOFF_DIR)/$$level \
	                $(LAYOUT) -log $$log flow/handoff_views.tcl > /dev/null \
	                || { echo "FAIL  handoff views $$level $$corner $$view ($$log)"; exit 1; }; \
	            echo "PASS  handoff views $$level $$corner $$view"; \
	        done; \
	    done; \
	done

# GDS and netlists as the layout flow wrote them
handoff-copies:
	@for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_DIR)/$$level; \
	    cp build/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds && \
	    cp build/$$level/final.v $(HANDOFF_DIR)/$$level/$$level.v && \
	    cp build/$$level/final_power.v $(HANDOFF_DIR)/$$level/$${level}_power.v || exit 1; \
	done

handoff-manifest:
	tclsh flow/handoff_manifest.tcl $(HANDOFF_DIR) $(LAYOUT_COMMIT) $(LAYOUT_RUN) $(HANDOFF_COMMIT) $(HANDOFF_RUN)

# Pin map, supply pins and placements for the integration notes
handoff-pins:
	@mkdir -p $(HANDOFF_DIR)/figures
	@for level in $(HANDOFF_LEVELS); do \
	    LEVEL=$$level FIGURES=$(HANDOFF_DIR)/figures \
	        $(LAYOUT) -log $(HANDOFF_DIR)/figures/pins_$$level.log flow/handoff_pins.tcl > /dev/null || exit 1; \
	    echo "PASS  handoff pins $$level ($(HANDOFF_DIR)/figures/pins_$$level.txt)"; \
	done

# ==================================================================
# Load check
# ==================================================================

# $(call handoff_load,LEVEL,CHECK,MODE,CORNER,HANDOFF FOLDER,LOG)
handoff_load = LEVEL=$(1) CHECK=$(2) MODE=$(3) CORNER=$(4) HANDOFF=$(5) \
    $(LAYOUT) -log $(6) flow/handoff_load.tcl > /dev/null

# Every level and corner: the abstract and timing model under a
# wrapper, and the netlist with its parasitics in both modes. Then each
# GDS with a cell count.
handoff-load:
	@mkdir -p $(HANDOFF_DIR)/load
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        for run in model:func netlist:func netlist:shift; do \
	            check=$${run%%:*}; mode=$${run##*:}; \
	            log=$(HANDOFF_DIR)/load/$${level}_$${check}_$${mode}_$$corner.log; \
	            $(call handoff_load,$$level,$$check,$$mode,$$corner,$(HANDOFF_DIR),$$log) || failed=1; \
	            grep -E '^(PASS|FAIL)  ' $$log || { echo "FAIL  handoff_load $$level $$check $$mode $$corner: no verdict"; failed=1; }; \
	        done; \
	    done; \
	    $(GDS_MERGE) flow/handoff_gds.py $(HANDOFF_DIR)/$$level/$$level.gds $$level build/$$level/final.def \
	        $(HANDOFF_DIR)/load/$${level}_gds.txt || failed=1; \
	done; \
	exit $$failed

# The partition's abstract without one pin must fail the load
HANDOFF_FAULT := $(HANDOFF_DIR)/faults

handoff-fault:
	@mkdir -p $(HANDOFF_FAULT)/mcs_chan
	@for view in $(HANDOFF_DIR)/mcs_chan/*; do ln -sf $(abspath $$view) $(HANDOFF_FAULT)/mcs_chan/; done
	@rm -f $(HANDOFF_FAULT)/mcs_chan/mcs_chan.lef
	@sed -f tests/cases/handoff_lef_missing_pin.sed $(HANDOFF_DIR)/mcs_chan/mcs_chan.lef > $(HANDOFF_FAULT)/mcs_chan/mcs_chan.lef
	@$(call handoff_load,mcs_chan,model,func,slow,$(HANDOFF_FAULT),$(HANDOFF_FAULT)/load.log); \
	status=$$?; grep -E '^(PASS|FAIL)  ' $(HANDOFF_FAULT)/load.log; \
	if [ $$status -eq 0 ]; then echo "the broken abstract passed"; exit 1; fi; \
	grep -qE '^FAIL  handoff_load mcs_chan model func SS: abstract and timing model' $(HANDOFF_FAULT)/load.log \
	    || { echo "the broken abstract failed for another reason"; exit 1; }; \
	echo "EXPECTED  failure, $(HANDOFF_FAULT)/load.log"

# ==================================================================
# Lane window of every placement
# ==================================================================

# One report per placement and corner at the partition pins, and one
# per lane and corner at the top's own ports (lane0 to lane7), from the
# flat top
lanes:
	@mkdir -p $(LANES_DIR)
	@failed=0; \
	for corner in slow fast; do \
	    log=$(LANES_DIR)/lane_window_mcs_top_$$corner.log; \
	    LEVEL=mcs_top CORNER=$$corner REPORTS=$(LANES_DIR) \
	        $(LAYOUT) -log $$log scripts/lane_window.tcl > /dev/null || failed=1; \
	    grep -E '^(PASS|FAIL)  ' $$log || { echo "FAIL  lane_window mcs_top $$corner: no verdict"; failed=1; }; \
	done; \
	exit $$failed

# Both bad cases must miss the window in all eight lanes: one command
# bit slowed in the partition, at the partition pins, and the same bit
# slowed at the top's ports, at those ports alone. The second runs at
# FF, where the clean top meets the window, so that only the bad cell
# can fail it.
lanes-fault:
	@mkdir -p $(LANES_DIR)/faults
	sed -f tests/cases/lane_window_late_bit.sed $(CHAN)/final.v > $(LANES_DIR)/faults/lane_window_late_bit.v
	@LEVEL=mcs_top CORNER=slow REPORTS=$(LANES_DIR)/faults CHAN_NETLIST=$(LANES_DIR)/faults/lane_window_late_bit.v \
	    $(LAYOUT) -log $(LANES_DIR)/faults/lane_window.log scripts/lane_window.tcl > /dev/null; \
	status=$$?; grep -E '^(PASS|FAIL)  ' $(LANES_DIR)/faults/lane_window.log; \
	if [ $$status -eq 0 ]; then echo "the bad case passed"; exit 1; fi; \
	[ $$(grep -cE '^FAIL  lane_window u_chan[0-7] slow: .*, missed window' $(LANES_DIR)/faults/lane_window.log) -eq 8 ] \
	    || { echo "the bad case failed for another reason"; exit 1; }; \
	echo "EXPECTED  failure, $(LANES_DIR)/faults/lane_window.log"
	sed -f tests/cases/lane_window_top_late_bit.sed $(TOP)/final.v > $(LANES_DIR)/faults/lane_window_top_late_bit.v
	@mkdir -p $(LANES_DIR)/faults/top
	@LEVEL=mcs_top CORNER=fast REPORTS=$(LANES_DIR)/faults/top TOP_NETLIST=$(LANES_DIR)/faults/lane_window_top_late_bit.v \
	    $(LAYOUT) -log $(LANES_DIR)/faults/top/lane_window.log scripts/lane_window.tcl > /dev/null; \
	status=$$?; log=$(LANES_DIR)/faults/top/lane_window.log; grep -E '^(PASS|FAIL)  ' $$log; \
	if [ $$status -eq 0 ]; then echo "the bad case passed"; exit 1; fi; \
	[ $$(grep -cE '^FAIL  lane_window lane[0-7] fast: .*, missed window' $$log) -eq 8 ] \
	    && ! grep -qE '^FAIL  lane_window (u_chan[0-7] fast|mcs_top)' $$log \
	    || { echo "the bad case failed for another reason"; exit 1; }; \
	echo "EXPECTED  failure, $$log"
