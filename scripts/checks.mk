# ------------------------------------------------------------------
# checks.mk
# Project checks of the targets that sign-off does not measure
# ------------------------------------------------------------------

# Included by the Makefile. The checks read the built layouts as they
# stand and never rebuild them, so each fails on a missing file.

ifndef LAYOUT
include tools/tools.mk
endif
include tools/four_state.mk

CHAN ?= build/mcs_chan
TOP  ?= build/mcs_top

# Steps run again through the makefile that included this one
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 4
FAULTS_DIR    := $(CHECKS_DIR)/faults

# Sign-off reports of both levels, for the drop total
CHAN_SIGNOFF ?= build/signoff/mcs_chan/report.json
TOP_SIGNOFF  ?= build/signoff/mcs_top/report.json

OWN_CHECKS := lane-window flat-timing slvt-share utilization cell-count four-state scan-shift ir-total
OWN_FAULTS := $(addsuffix -fault,$(OWN_CHECKS))

.PHONY: own-checks own-faults $(OWN_CHECKS) $(OWN_FAULTS) lane-window-chan lane-window-top

# Every check and every bad case runs with the checks' thread count
$(OWN_CHECKS) $(OWN_FAULTS) lane-window-chan lane-window-top: THREADS = $(CHECK_THREADS)
$(OWN_CHECKS) $(OWN_FAULTS) lane-window-chan lane-window-top: SIMULATOR_THREADS = $(CHECK_THREADS)

# ==================================================================
# All checks
# ==================================================================

# A failed check does not stop the ones after it. Each prints its PASS
# and FAIL lines, and its log is kept in CHECKS_DIR.
define run_steps
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	for step in $(1); do \
	    if $(CHECKS_MAKE) $$step > $(CHECKS_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    echo "$$verdict  $$step ($(CHECKS_DIR)/$$step.log)"; \
	    grep -E '^(PASS|FAIL|EXPECTED)  ' $(CHECKS_DIR)/$$step.log | sed 's/^/        /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

own-checks:
	$(call run_steps,$(OWN_CHECKS))

# Each bad case must fail its check
own-faults:
	$(call run_steps,$(OWN_FAULTS))

# Runs a check on a bad input and passes only when the check fails
# with the expected line.
# $(call expect_failure,LOG,PATTERN,COMMAND)
define expect_failure
	@mkdir -p $(FAULTS_DIR)
	@$(3) > $(1) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $(1); \
	if [ $$status -eq 0 ]; then echo "the bad case passed"; exit 1; fi; \
	if ! grep -qE '$(2)' $(1); then echo "the bad case failed for another reason"; exit 1; fi; \
	echo "EXPECTED  failure, $(1)"
endef

# ==================================================================
# Command-lane window
# ==================================================================

# $(call lane_window,LEVEL,CORNER,OTHER SETTINGS)
lane_window = LEVEL=$(1) CORNER=$(2) REPORTS=$(CHECKS_DIR) $(3) \
    $(LAYOUT) -log $(CHECKS_DIR)/lane_window_$(1)_$(2).log scripts/lane_window.tcl > /dev/null; \
    status=$$?; grep -E '^(PASS|FAIL)  ' $(CHECKS_DIR)/lane_window_$(1)_$(2).log || echo "FAIL  lane_window $(1) $(2): no verdict"; \
    [ $$status -eq 0 ] || failed=1

lane-window-chan:
	@mkdir -p $(CHECKS_DIR)
	@$(call lane_window,mcs_chan,slow); $(call lane_window,mcs_chan,fast); [ -z "$$failed" ]

# The specification judges the window at the partition pins, and
# release 1.1 at the top's own ports too
lane-window-top:
	@mkdir -p $(CHECKS_DIR)
	@$(call lane_window,mcs_top,slow); $(call lane_window,mcs_top,fast); [ -z "$$failed" ]

lane-window:
	@status=0; \
	$(CHECKS_MAKE) lane-window-chan || status=1; \
	$(CHECKS_MAKE) lane-window-top || status=1; \
	exit $$status

# The port buffer of one bit becomes a delay cell
lane-window-fault:
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/lane_window_late_bit.sed $(CHAN)/final.v > $(FAULTS_DIR)/lane_window_late_bit.v
	$(call expect_failure,$(FAULTS_DIR)/lane_window.log,^FAIL  lane_window mcs_chan slow: window [0-9.]+ ps,\
	    LEVEL=mcs_chan CORNER=slow REPORTS=$(FAULTS_DIR) CHAN_NETLIST=$(FAULTS_DIR)/lane_window_late_bit.v \
	    $(LAYOUT) scripts/lane_window.tcl)

# ==================================================================
# Flat timing
# ==================================================================

FLAT_LEVEL ?= mcs_top

flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(CHECKS_DIR)/flat_timing_$(FLAT_LEVEL)_$${mode}_$$corner.log; \
	        sdc=constraints/$(FLAT_LEVEL)_$${mode}.sdc; \
	        [ ! -f constraints/$(FLAT_LEVEL)_$${mode}_flat.sdc ] || sdc=constraints/$(FLAT_LEVEL)_$${mode}_flat.sdc; \
	        LEVEL=$(FLAT_LEVEL) MODE=$$mode CORNER=$$corner REPORTS=$(CHECKS_DIR) CHECK_SDC=$$sdc \
	            $(LAYOUT) -log $$log scripts/flat_timing.tcl > /dev/null; \
	        status=$$?; \
	        grep -E '^(PASS|FAIL)  ' $$log || echo "FAIL  flat_timing $(FLAT_LEVEL) $$mode $$corner: no verdict"; \
	        [ $$status -eq 0 ] || failed=1; \
	    done; \
	done; \
	[ -z "$$failed" ]

# A cut period and a missing partition SPEF, on the partition alone
flat-timing-fault:
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/flat_timing_cut_period.sed constraints/mcs_chan_func.sdc > $(FAULTS_DIR)/mcs_chan_func_cut.sdc
	$(call expect_failure,$(FAULTS_DIR)/flat_timing_period.log,^FAIL  flat_timing mcs_chan func slow: setup WNS -,\
	    LEVEL=mcs_chan MODE=func CORNER=slow REPORTS=$(FAULTS_DIR) CHECK_SDC=$(FAULTS_DIR)/mcs_chan_func_cut.sdc \
	    $(LAYOUT) scripts/flat_timing.tcl)
	$(call expect_failure,$(FAULTS_DIR)/flat_timing_spef.log,^FAIL  flat_timing mcs_chan func slow: missing file,\
	    LEVEL=mcs_chan MODE=func CORNER=slow REPORTS=$(FAULTS_DIR) CHAN_SPEF=$(FAULTS_DIR)/no_such.spef \
	    $(LAYOUT) scripts/flat_timing.tcl)

# ==================================================================
# SLVT share
# ==================================================================

slvt-share:
	python3 scripts/slvt_share.py --partition $(CHAN)/final.v --top $(TOP)/final.v

slvt-share-fault:
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/slvt_share_all_slvt.sed $(CHAN)/final.v > $(FAULTS_DIR)/slvt_share_all_slvt.v
	$(call expect_failure,$(FAULTS_DIR)/slvt_share.log,^FAIL  slvt_share mcs_chan alone: [0-9]+ of,\
	    python3 scripts/slvt_share.py --partition $(FAULTS_DIR)/slvt_share_all_slvt.v)

# ==================================================================
# Utilization
# ==================================================================

# $(call utilization,LEVEL,STAGE,DEF)
utilization = LEVEL=$(1) STAGE=$(2) DEF=$(3) $(LAYOUT) -log $(CHECKS_DIR)/utilization_$(1)_$(2).log \
    scripts/utilization.tcl > /dev/null; \
    status=$$?; grep -E '^(PASS|FAIL)  ' $(CHECKS_DIR)/utilization_$(1)_$(2).log || echo "FAIL  utilization $(1) $(2): no verdict"; \
    [ $$status -eq 0 ] || failed=1

# The start is the layout that enters global placement
utilization:
	@mkdir -p $(CHECKS_DIR)
	@$(call utilization,mcs_chan,start,$(CHAN)/scan_swap.def); \
	$(call utilization,mcs_chan,final,$(CHAN)/final.def); \
	$(call utilization,mcs_top,start,$(TOP)/scan_swap.def); \
	$(call utilization,mcs_top,final,$(TOP)/final.def); \
	[ -z "$$failed" ]

# A core cut short by its top rows
utilization-fault:
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/utilization_short_core.sed $(CHAN)/scan_swap.def > $(FAULTS_DIR)/utilization_short_core.def
	$(call expect_failure,$(FAULTS_DIR)/utilization.log,^FAIL  utilization mcs_chan start: [0-9.]+%,\
	    LEVEL=mcs_chan STAGE=start DEF=$(FAULTS_DIR)/utilization_short_core.def $(LAYOUT) scripts/utilization.tcl)

# ==================================================================
# Four-state simulation after reset
# ==================================================================

four-state:
	SIMULATE="$(FOUR_STATE_SIMULATE)" scripts/four_state.sh $(CHECKS_DIR)/four_state rtl synth final

# cmd_valid's driver left with an open input
four-state-fault:
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/four_state_floating_valid.sed $(CHAN)/synth.v > $(FAULTS_DIR)/four_state_floating_valid.v
	$(call expect_failure,$(FAULTS_DIR)/four_state.log,^FAIL  four_state synth: [0-9]+ of [0-9]+ samples unknown,\
	    CHAN_SYNTH=$(FAULTS_DIR)/four_state_floating_valid.v SIMULATE="$(FOUR_STATE_SIMULATE)" \
	    scripts/four_state.sh $(FAULTS_DIR)/four_state synth)

# ==================================================================
# Scan shift
# ==================================================================

scan-shift:
	SIMULATE="$(SCAN_SHIFT_SIMULATE)" scripts/scan_shift.sh $(CHECKS_DIR)/scan_shift mcs_chan mcs_top

# One scan input of partition chain 1 tied low
scan-shift-fault:
	@mkdir -p $(FAULTS_DIR)
	sed -f tests/cases/scan_shift_broken_chain.sed $(CHAN)/final.v > $(FAULTS_DIR)/scan_shift_broken_chain.v
	$(call expect_failure,$(FAULTS_DIR)/scan_shift.log,^FAIL  scan_shift mcs_chan chain 1:,\
	    CHAN_NETLIST=$(FAULTS_DIR)/scan_shift_broken_chain.v SIMULATE="$(SCAN_SHIFT_SIMULATE)" \
	    scripts/scan_shift.sh $(FAULTS_DIR)/scan_shift mcs_chan)

# ==================================================================
# Static IR drop of both levels
# ==================================================================

ir-total:
	python3 scripts/ir_total.py --top $(TOP_SIGNOFF) --partition $(CHAN_SIGNOFF)

# A top over its share, and a report without the drop figure
ir-total-fault:
	$(call expect_failure,$(FAULTS_DIR)/ir_total_high.log,^FAIL  ir_total: worst rail,\
	    python3 scripts/ir_total.py --top tests/cases/ir_total_high_top.json --partition tests/cases/ir_total_low_chan.json)
	$(call expect_failure,$(FAULTS_DIR)/ir_total_figure.log,^FAIL  ir_total: .* has no figure ir_drop_pct,\
	    python3 scripts/ir_total.py --top tests/cases/ir_total_high_top.json --partition tests/cases/ir_total_no_figure.json)

# ==================================================================
# Cells against the plan
# ==================================================================

cell-count:
	python3 scripts/cell_count.py mcs_chan=$(CHAN)/synth.v mcs_top=$(TOP)/synth.v

# The top's size by unit, each unit synthesized alone with the top's
# libraries. The slice's own logic is its pipeline and charge queue.
TOP_UNITS     := mcs_link mcs_intake mcs_top_regs mcs_slice mcs_stamp mcs_queue mcs_return_fifo mcs_fifo_reset
UNIT_DIR      ?= build/units
UNIT_SOURCES   = $(sort $(wildcard rtl/common/*_pkg.sv rtl/top/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))

.PHONY: unit-cells
unit-cells:
	@for unit in $(TOP_UNITS); do \
	    mkdir -p $(UNIT_DIR)/$$unit; \
	    $(call synthesize,$$unit,$(UNIT_DIR)/$$unit,constraints/mcs_top_units.sdc,,$(UNIT_SOURCES)) || exit 1; \
	done
	python3 scripts/cell_count.py --units $(foreach unit,$(TOP_UNITS),$(unit)=$(UNIT_DIR)/$(unit)/synth.v) \
	    mcs_top=$(TOP)/synth.v

cell-count-fault:
	@mkdir -p $(FAULTS_DIR)
	python3 scripts/cell_count.py mcs_chan=tests/cases/cell_count_empty.v > $(FAULTS_DIR)/cell_count.log 2>&1; \
	status=$$?; cat $(FAULTS_DIR)/cell_count.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  cell_count mcs_chan: .*no kit cell' $(FAULTS_DIR)/cell_count.log && echo "EXPECTED  cell_count fails on a netlist with no cell"
