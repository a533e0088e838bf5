# ------------------------------------------------------------------
# ci.mk
# Checks that run on every landing
# ------------------------------------------------------------------

CI_DIR          ?= build/ci
CI_THREADS      ?= 4
EQUIVALENCE_DIR := $(CI_DIR)/equivalence

include tools/equivalence.mk

# Run in this order. Each step reads what the steps before it built,
# and a failed step does not stop the ones after it.
CI_STEPS := \
    ci-sim \
    ci-sim-chan \
    ci-bench-top-eco \
    ci-bench-chan-eco \
    ci-flow-chan \
    ci-stage-chan \
    ci-equivalence-chan \
    ci-equivalence-fault \
    ci-early-chan \
    ci-synth-top \
    ci-early-top \
    ci-floorplan-chan \
    ci-floorplan-fault

# Steps run in a make of their own, which reads this file too until
# the Makefile includes it
CI_MAKE := $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l scripts/ci.mk Makefile),,-f scripts/ci.mk)

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; listed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(CI_MAKE) $$step > $(CI_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    elif grep -q "^$${step#ci-} " signoff/pending 2>/dev/null; then \
	        listed=$$((listed + 1)); verdict=LISTED; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    echo "$$verdict  $$step ($$(( $$(date +%s) - start )) s, $(CI_DIR)/$$step.log)"; \
	    if [ $$verdict != PASS ]; then tail -n 8 $(CI_DIR)/$$step.log | sed 's/^/        /'; fi; \
	done; \
	echo "$$listed failed steps are listed misses in signoff/pending"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ==================================================================
# Benches in the project's simulator
# ==================================================================

ci-sim:
	$(MAKE) --no-print-directory sim BENCH_DIR=$(CI_DIR)/bench

ci-sim-chan:
	$(MAKE) --no-print-directory sim-chan CHAN_BENCH_DIR=$(CI_DIR)/bench_chan

# ==================================================================
# Sign-off on the sources
# ==================================================================

# Coverage joined at RTL freeze. Both levels draw their own mutants,
# the top over every module and the partition inside one copy. The
# draws take most of the time, so they get nearly every core.
SIGNOFF_SOURCES    := lock,design,bench,coverage,mutants
CI_SIGNOFF_THREADS ?= 14

# Release 1.2's configurations run on the patched copy of the sources.
# The 1.1 configurations' source checks left CI with release 1.2,
# because their RTL, bench and model are locked and unchanged; the lock
# check of the ECO configurations compares them on every landing.
ci-bench-top-eco: build/mcs_chan_eco/src/copied
	signoff run signoff/mcs_top_eco.toml --only $(SIGNOFF_SOURCES) -D partition=rtl -j $(CI_SIGNOFF_THREADS) --out $(CI_DIR)/signoff_top_eco

ci-bench-chan-eco: build/mcs_chan_eco/src/copied
	signoff run signoff/mcs_chan_eco.toml --only $(SIGNOFF_SOURCES) -j $(CI_SIGNOFF_THREADS) --out $(CI_DIR)/signoff_chan_eco

# The 1.1 configurations, by hand
ci-bench-top:
	signoff run signoff/mcs_top.toml --only $(SIGNOFF_SOURCES) -D partition=rtl -j $(CI_SIGNOFF_THREADS) --out $(CI_DIR)/signoff_top

ci-bench-chan:
	signoff run signoff/mcs_chan.toml --only $(SIGNOFF_SOURCES) -j $(CI_SIGNOFF_THREADS) --out $(CI_DIR)/signoff_chan

# ==================================================================
# Partition through global placement
# ==================================================================

ci-flow-chan:
	$(MAKE) --no-print-directory THREADS=$(CI_THREADS) stitch-chan

ci-stage-chan equivalence-chan equivalence-chan-fault: THREADS = $(CI_THREADS)

ci-stage-chan:
	for mode in func shift; do \
	    LEVEL=mcs_chan STAGE=scan_stitch MODE=$$mode \
	        $(LAYOUT) -log $(CI_DIR)/stage_chan_$$mode.log scripts/check_stage.tcl > /dev/null; \
	    status=$$?; grep -E '^(PASS|FAIL)|passed' $(CI_DIR)/stage_chan_$$mode.log; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	[ -z "$$failed" ]

ci-equivalence-chan: equivalence-chan

# The planted netlist fault must be found, with a trace
ci-equivalence-fault: equivalence-chan-fault

# ==================================================================
# Early sign-off of both levels
# ==================================================================

ci-early-chan:
	signoff run signoff/mcs_chan.toml --early $(CHAN)/scan_stitch.def -j $(CI_THREADS) --out $(CI_DIR)/early_chan

ci-synth-top:
	$(MAKE) --no-print-directory THREADS=$(CI_THREADS) synth-top

ci-early-top:
	signoff run signoff/mcs_top.toml --early $(TOP)/synth.v -D partition=rtl -j $(CI_THREADS) --out $(CI_DIR)/early_top

# ==================================================================
# Floorplan and scan
# ==================================================================

FLOORPLAN_CHECK = openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

ci-floorplan-chan: check-floorplan-chan

.PHONY: check-floorplan-chan check-floorplan-top check-floorplan-fault
check-floorplan-chan:
	LEVEL=mcs_chan DEF=$(CHAN)/scan_stitch.def $(FLOORPLAN_CHECK)

check-floorplan-top:
	LEVEL=mcs_top DEF=$(TOP)/detail_place.def $(FLOORPLAN_CHECK)

# The bad case must fail, and on each item that it plants
ci-floorplan-fault: check-floorplan-fault

check-floorplan-fault:
	@mkdir -p $(CI_DIR)
	LEVEL=mcs_chan DEF=tests/cases/floorplan_bad.def SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(FLOORPLAN_CHECK) > $(CI_DIR)/floorplan_fault.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(CI_DIR)/floorplan_fault.log; \
	[ $$status -ne 0 ] || { echo "the bad case passed"; exit 1; }; \
	for item in $$(grep -v '^#' tests/cases/floorplan_bad.expect); do \
	    grep -q "^FAIL  $$item:" $(CI_DIR)/floorplan_fault.log || { echo "not caught: $$item"; missed=1; }; \
	done; \
	[ -z "$$missed" ]
