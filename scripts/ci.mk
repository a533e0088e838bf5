# ------------------------------------------------------------------
# ci.mk
# Checks that run on every landing
# ------------------------------------------------------------------

CI_DIR          ?= build/ci
CI_THREADS      ?= 4
EQUIVALENCE_DIR := $(CI_DIR)/equivalence

include tools/equivalence.mk

# Two lanes run side by side: the sign-off source checks in one, the
# partition's flow, the early checks and the benches in the other. In a
# lane each step reads what the steps before it built, and a failed
# step does not stop the ones after it. The thread counts keep the two
# lanes within the machine's 15 cores. Both lanes check the release
# that ships: the flow steps named ci-tree-* run the step of that name
# in the release tree, on the patched sources.
CI_BENCH_STEPS := \
    ci-bench-top-eco \
    ci-bench-chan-eco

CI_FLOW_STEPS := \
    ci-tree-flow-chan \
    ci-tree-stage-chan \
    ci-tree-equivalence-chan \
    ci-tree-equivalence-fault \
    ci-early-chan-eco \
    ci-tree-floorplan-chan \
    ci-tree-floorplan-fault \
    ci-tree-synth-top \
    ci-early-top-eco \
    ci-sim-eco

CI_STEPS := $(CI_BENCH_STEPS) $(CI_FLOW_STEPS)

# Steps run in a make of their own, which reads this file too until
# the Makefile includes it
CI_MAKE := $(MAKE) --no-print-directory -f Makefile $(if $(shell grep -l scripts/ci.mk Makefile),,-f scripts/ci.mk)

# Runs the steps of one lane and appends a verdict line for each
ci_lane = for step in $(1); do \
	    start=$$(date +%s); \
	    if $(CI_MAKE) $$step > $(CI_DIR)/$$step.log 2>&1; then \
	        verdict=PASS; \
	    elif grep -q "^$${step\#ci-} " signoff/pending 2>/dev/null; then \
	        verdict=LISTED; \
	    else \
	        verdict=FAIL; \
	    fi; \
	    echo "$$verdict  $$step ($$(( $$(date +%s) - start )) s, $(CI_DIR)/$$step.log)" | tee -a $(CI_DIR)/verdicts; \
	    if [ $$verdict != PASS ]; then tail -n 8 $(CI_DIR)/$$step.log | sed 's/^/        /'; fi; \
	done

.PHONY: ci $(filter-out ci-tree-%,$(CI_STEPS))
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/verdicts; start=$$(date +%s); \
	$(CI_MAKE) release-tree > $(CI_DIR)/release_tree.log 2>&1 || { cat $(CI_DIR)/release_tree.log; exit 1; }; \
	( $(call ci_lane,$(CI_BENCH_STEPS)) ) & bench=$$!; \
	( $(call ci_lane,$(CI_FLOW_STEPS)) ) & flow=$$!; \
	wait $$bench; wait $$flow; \
	passed=$$(grep -c '^PASS ' $(CI_DIR)/verdicts); \
	listed=$$(grep -c '^LISTED ' $(CI_DIR)/verdicts); \
	failed=$$(grep -c '^FAIL ' $(CI_DIR)/verdicts); \
	missing=$$(( $(words $(CI_STEPS)) - passed - listed - failed )); \
	echo "$$listed failed steps are listed misses in signoff/pending"; \
	echo "$$passed passed, $$failed failed, $$missing without a verdict, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$missing -eq 0

# ==================================================================
# Benches in the project's simulator
# ==================================================================

ci-sim:
	$(MAKE) --no-print-directory sim BENCH_DIR=$(CI_DIR)/bench THREADS=$(CI_THREADS)

ci-sim-chan:
	$(MAKE) --no-print-directory sim-chan CHAN_BENCH_DIR=$(CI_DIR)/bench_chan THREADS=1

# Every run of both benches on the patched sources, with the copy checks
ci-sim-eco:
	$(MAKE) --no-print-directory sim-eco ECO_BENCH_DIR=$(abspath $(CI_DIR))/bench_eco THREADS=$(CI_THREADS)

# ==================================================================
# Steps in the release tree
# ==================================================================

# The step of the same name without "tree-", run by the tree's make
# with CI's folder and thread count
ci-tree-%: $(RELEASE_TREE)/copied
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) CI_DIR=$(abspath $(CI_DIR)) CI_THREADS=$(CI_THREADS) ci-$*

# ==================================================================
# Sign-off on the sources
# ==================================================================

# Coverage joined at RTL freeze. Both levels draw their own mutants,
# the top over every module and the partition inside one copy. The
# draws take most of the time, so they get every core that the flow
# lane leaves.
SIGNOFF_SOURCES    := lock,design,bench,coverage,mutants
CI_SIGNOFF_THREADS ?= 10

# The release configurations run on the patched copy of the sources.
# The 1.1 configurations' source checks left CI with release 1.2,
# because their RTL, bench and model are locked and unchanged; the lock
# check of the release configurations compares them on every landing.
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

# The release configurations on the release tree's placed partition and
# synthesized top
ci-early-chan-eco:
	signoff run signoff/mcs_chan_eco.toml --early $(CHAN_ECO)/scan_stitch.def -j $(CI_THREADS) --out $(CI_DIR)/early_chan_eco

ci-early-top-eco:
	signoff run signoff/mcs_top_eco.toml --early $(TOP_ECO)/synth.v -D partition=rtl -j $(CI_THREADS) --out $(CI_DIR)/early_top_eco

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
