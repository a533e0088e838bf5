# ------------------------------------------------------------------
# Makefile
# Synthesis and layout of Velan-MCS by level and stage
# ------------------------------------------------------------------

include tools/tools.mk

CHAN := build/mcs_chan
TOP  := build/mcs_top

# Packages first, then the modules in name order
rtl_files = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

COMMON_RTL := $(call rtl_files,rtl/common)
CHAN_RTL   := $(COMMON_RTL) $(call rtl_files,rtl/chan)
TOP_RTL    := $(CHAN_RTL) $(call rtl_files,rtl/top)

# ==================================================================
# Content stamps
# ==================================================================

SYNTHESIS_WORDS := $(SYNTHESIS_VERSION) $(SYNTHESIS)
LAYOUT_WORDS    := $(LAYOUT_VERSION) $(LAYOUT)
GDS_WORDS       := $(GDS_VERSION) $(GDS_MERGE)

# A stamp holds the SHA-256 of a step's inputs and the words that steer
# it. It is rewritten only when that content changes, so a step runs
# again on a change of content, never of a date alone. The words are
# the command line and version of the tool that runs the step, not the
# make include that holds them, so that a change to another command
# there rebuilds nothing.
# $(call stamp,FILE,INPUTS,WORDS)
# The lines run under make -n as well, so that a dry run lists only
# the steps whose inputs changed. Each make writes the new content to a
# file of its own: CI's two lanes look at the same stamps at once, and
# with one shared file each could compare the stamp with the other's
# half-written copy, see a change, and remove the folder that the other
# was reading.
define stamp
	+@mkdir -p $(dir $(1))
	+@new=$$(mktemp $(1).new.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$new && \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# ==================================================================
# Partition
# ==================================================================

CHAN_SYNTH_INPUTS := $(CHAN_RTL) constraints/mcs_chan_func.sdc tools/synth.tcl
CHAN_SYNTH_WORDS  := $(SYNTHESIS_WORDS)

$(CHAN)/synth.stamp: FORCE
	$(call stamp,$@,$(CHAN_SYNTH_INPUTS),$(CHAN_SYNTH_WORDS))

$(CHAN)/synth.v: $(CHAN)/synth.stamp
	$(call synthesize,mcs_chan,$(CHAN),constraints/mcs_chan_func.sdc,,$(CHAN_RTL))

# ==================================================================
# Layout stages
# ==================================================================

# Every stage reads the previous stage's database and writes its own
# .odb and .def under build/LEVEL.
# $(call layout_rules,LEVEL,STAGE,PREVIOUS OUTPUT,OTHER INPUTS)
define layout_rules
build/$(1)/$(2).stamp: $(3) FORCE
	$$(call stamp,$$@,$(3) flow/$(2).tcl $(4) flow/library.tcl flow/settings/$(1).tcl constraints/$(1)_func.sdc,$(LAYOUT_WORDS))

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	$$(call layout_stage,$(1),$(2))
endef

$(eval $(call layout_rules,mcs_chan,floorplan,$(CHAN)/synth.v))
$(eval $(call layout_rules,mcs_chan,grid,$(CHAN)/floorplan.odb))
$(eval $(call layout_rules,mcs_chan,scan_swap,$(CHAN)/grid.odb))
$(eval $(call layout_rules,mcs_chan,global_place,$(CHAN)/scan_swap.odb))
$(eval $(call layout_rules,mcs_chan,scan_stitch,$(CHAN)/global_place.odb))
$(eval $(call layout_rules,mcs_chan,detail_place,$(CHAN)/scan_stitch.odb))

# Stages behind the clock tree time both modes at both corners
CHAN_TIMED := flow/modes.tcl constraints/mcs_chan_shift.sdc

$(eval $(call layout_rules,mcs_chan,clock_tree,$(CHAN)/detail_place.odb,$(CHAN_TIMED)))
$(eval $(call layout_rules,mcs_chan,global_route,$(CHAN)/clock_tree.odb,$(CHAN_TIMED)))
$(eval $(call layout_rules,mcs_chan,detail_route,$(CHAN)/global_route.odb,$(CHAN_TIMED)))
$(eval $(call layout_rules,mcs_chan,eco,$(CHAN)/detail_route.odb,$(CHAN_TIMED)))
$(eval $(call layout_rules,mcs_chan,finish,$(CHAN)/eco.odb,$(CHAN_TIMED)))

# The finish stage also writes the final database, DEF, netlists and
# parasitics
CHAN_FINAL := $(CHAN)/final.odb $(CHAN)/final.def $(CHAN)/final.v $(CHAN)/final_power.v $(CHAN)/final.spef
$(CHAN_FINAL): $(CHAN)/finish.odb ;

# ==================================================================
# Partition hand-off
# ==================================================================

$(CHAN)/gds.stamp: $(CHAN)/final.def FORCE
	$(call stamp,$@,$(CHAN)/final.def flow/gds.py,$(GDS_WORDS))

$(CHAN)/final.gds: $(CHAN)/gds.stamp
	$(GDS_MERGE) flow/gds.py $(CHAN)/final.def $@ > $(CHAN)/gds.log 2>&1

# Each corner's timing view is written in a session of its own
CHAN_CORNERS := slow fast typical
CHAN_HANDOFF := $(CHAN)/views/mcs_chan.lef $(foreach corner,$(CHAN_CORNERS),$(CHAN)/views/mcs_chan_$(corner).lib)

$(CHAN)/views.stamp: $(CHAN)/finish.odb FORCE
	$(call stamp,$@,$(CHAN_FINAL) flow/views.tcl flow/library.tcl constraints/mcs_chan_func.sdc,$(LAYOUT_WORDS))

$(CHAN_HANDOFF) &: $(CHAN)/views.stamp
	$(foreach corner,$(CHAN_CORNERS),CORNER=$(corner) LEVEL=mcs_chan $(LAYOUT) -log $(CHAN)/views_$(corner).log flow/views.tcl > /dev/null &&) true

# Insertion and skew of clk_ch on the final layout, one corner a session
CHAN_TREE := $(CHAN)/finish/clock_clk_ch_slow.txt $(CHAN)/finish/clock_clk_ch_fast.txt

$(CHAN)/finish/clock_clk_ch_%.txt: $(CHAN)/finish.odb flow/tree_report.tcl scripts/clock_report.tcl
	CORNER=$* LEVEL=mcs_chan $(LAYOUT) -log $(CHAN)/tree_report_$*.log flow/tree_report.tcl > /dev/null

$(CHAN)/final.png: $(CHAN)/final.def flow/picture.tcl
	LEVEL=mcs_chan $(PICTURE) -log $(CHAN)/picture.log flow/picture.tcl > /dev/null

.PHONY: synth-chan floorplan-chan grid-chan swap-chan gplace-chan stitch-chan place-chan \
        cts-chan groute-chan route-chan eco-chan finish-chan gds-chan views-chan tree-chan picture-chan chan
synth-chan:     $(CHAN)/synth.v
floorplan-chan: $(CHAN)/floorplan.odb
grid-chan:      $(CHAN)/grid.odb
swap-chan:      $(CHAN)/scan_swap.odb
gplace-chan:    $(CHAN)/global_place.odb
stitch-chan:    $(CHAN)/scan_stitch.odb
place-chan:     $(CHAN)/detail_place.odb
cts-chan:       $(CHAN)/clock_tree.odb
groute-chan:    $(CHAN)/global_route.odb
route-chan:     $(CHAN)/detail_route.odb
eco-chan:       $(CHAN)/eco.odb
finish-chan:    $(CHAN_FINAL)
gds-chan:       $(CHAN)/final.gds
views-chan:     $(CHAN_HANDOFF)
tree-chan:      $(CHAN_TREE)
picture-chan:   $(CHAN)/final.png
chan:           gds-chan views-chan tree-chan picture-chan

# ==================================================================
# Top
# ==================================================================

# The partition is a black box here and its RTL only gives its ports
TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/mcs_top_func.sdc tools/synth.tcl
TOP_SYNTH_WORDS  := $(SYNTHESIS_WORDS)

$(TOP)/synth.stamp: FORCE
	$(call stamp,$@,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_WORDS))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,mcs_top,$(TOP),constraints/mcs_top_func.sdc,-blackbox mcs_chan,$(TOP_RTL))

.PHONY: synth-top
synth-top: $(TOP)/synth.v

include flow/top.mk

# ==================================================================
# Release 1.3
# ==================================================================

# The patched copy of the sources and the release tree, which lays both
# levels out again with the 1.1 flow. No 1.1 rule names their folders.
# Release 1.2's ECO rules (flow/patch.mk, flow/patch_top.mk) and checks
# (scripts/eco_checks.mk) stay in the tree for its commit, and are not
# included.
include flow/patch_source.mk
include flow/release.mk

# ==================================================================
# Bench on the RTL
# ==================================================================

# The sign-off runs
BENCH_RUNS := workload release:+charge reset_core reset_chan reset_ring held_chan \
              back_to_back single_credit bank_hold miss_only parity row_starve
BENCH_DIR  := build/bench

# Runs of the review cases, at the top only
REVIEW_RUNS := charge_bound dispatch_edge ring_back_to_back reset_core:+sync_in_flight

# Both FIFO resets again with a synchronizer model that resolves some
# instances a cycle late
SKEW_RUNS := reset_core:+sync_skew reset_chan:+sync_skew

# Plusargs of a run named TEST:+ARG, and its log name
run_args = args="+test=$$(echo $$run | tr ':' ' ') $(1)"
run_log  = log=$(1)/$$(echo $$run | tr ':+=' '___')$(2).log

# Prints the verdict of the run just ended and marks a failure
judge_run = status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	echo "$$args: $${verdict:-no verdict}, exit $$status"; \
	case "$$status $$verdict" in "0 BENCH PASS") ;; *) failed=1 ;; esac

# The sign-off runs at the top and again with the partition as the
# level under test, as the two sign-off configurations run them, then
# the review runs
.PHONY: sim
sim:
	@mkdir -p $(BENCH_DIR)/skew
	@failed=0; for run in $(BENCH_RUNS); do \
	    $(call run_args,+period_ns=1.176); $(call run_log,$(BENCH_DIR),_top); \
	    $(call run_bench,$(BENCH_DIR),$$args) > $$log 2>&1; $(judge_run); \
	    $(call run_args,+level=chan); $(call run_log,$(BENCH_DIR),_chan); \
	    $(call run_bench,$(BENCH_DIR),$$args) > $$log 2>&1; $(judge_run); \
	done; \
	for run in $(REVIEW_RUNS); do \
	    $(call run_args,+period_ns=1.176); $(call run_log,$(BENCH_DIR),_top); \
	    $(call run_bench,$(BENCH_DIR),$$args) > $$log 2>&1; $(judge_run); \
	done; \
	for run in $(SKEW_RUNS); do \
	    $(call run_args,+period_ns=1.176); $(call run_log,$(BENCH_DIR),_skew); \
	    $(call run_bench,$(BENCH_DIR)/skew,$$args,tb/mcs_top_tb_skew.f,mcs_top_tb) > $$log 2>&1; $(judge_run); \
	done; exit $$failed

# The partition's own bench. Its sign-off runs are the first twelve.
CHAN_BENCH_RUNS := workload release reset_chan reset_ring reset_core single_credit \
                   bank_hold miss_only parity row_order backpressure random:+seed=3 \
                   reset_core:+sync_in_flight ring_back_to_back
CHAN_BENCH_DIR  := build/bench_chan

.PHONY: sim-chan
sim-chan:
	@mkdir -p $(CHAN_BENCH_DIR)
	@failed=0; for run in $(CHAN_BENCH_RUNS); do \
	    $(call run_args,); $(call run_log,$(CHAN_BENCH_DIR),); \
	    $(call run_bench,$(CHAN_BENCH_DIR),$$args,tb/mcs_chan_tb.f,mcs_chan_tb) > $$log 2>&1; $(judge_run); \
	done; exit $$failed

# The release's bench runs on the patched copy, with the count copy,
# configuration copy and count load checks bound into every copy. Those
# checks reach inside the design, which the sign-off bench may not, so
# they run here. The runs that release 1.3 added need its RTL and bench,
# and the sign-off benches are full at twelve runs, so they run here
# alone.
ECO_BENCH_DIR    ?= $(CURDIR)/build/bench_eco
ECO_BENCH_CHECKS := tb/mcs_count_copy_check.sv tb/mcs_config_copy_age.sv tb/mcs_count_load_check.sv
ECO_CHAN_RUNS    := config_copy batch_order vt_release
ECO_TOP_RUNS     := config_copy discard_copy

# The bound checks print one COPY line for each copy with its count of
# faults, which the run's own verdict leaves out
copy_faults = '^COPY .* [1-9][0-9]* faults'
judge_eco_run = $(judge_run); \
	if grep -qE $(copy_faults) $$log; then echo "$$args: copy check faults"; failed=1; fi; \
	grep -q '^COPY ' $$log || { echo "$$args: no copy check line"; failed=1; }

.PHONY: sim-eco
sim-eco: $(ECO_SOURCE)/copied
	@mkdir -p $(ECO_BENCH_DIR)/chan $(ECO_BENCH_DIR)/top $(ECO_BENCH_DIR)/skew
	@cd $(ECO_SOURCE) && failed=0; \
	for run in $(CHAN_BENCH_RUNS) $(ECO_CHAN_RUNS); do \
	    $(call run_args,$(ECO_BENCH_CHECKS)); $(call run_log,$(ECO_BENCH_DIR)/chan,); \
	    $(call run_bench,$(ECO_BENCH_DIR)/chan,$$args,tb/mcs_chan_tb.f,mcs_chan_tb) > $$log 2>&1; $(judge_eco_run); \
	done; \
	for run in $(BENCH_RUNS) $(REVIEW_RUNS) $(ECO_TOP_RUNS); do \
	    $(call run_args,+period_ns=1.176 $(ECO_BENCH_CHECKS)); $(call run_log,$(ECO_BENCH_DIR)/top,_top); \
	    $(call run_bench,$(ECO_BENCH_DIR)/top,$$args) > $$log 2>&1; $(judge_eco_run); \
	done; \
	for run in $(BENCH_RUNS); do \
	    $(call run_args,+level=chan $(ECO_BENCH_CHECKS)); $(call run_log,$(ECO_BENCH_DIR)/top,_chan); \
	    $(call run_bench,$(ECO_BENCH_DIR)/top,$$args) > $$log 2>&1; $(judge_eco_run); \
	done; \
	for run in $(SKEW_RUNS); do \
	    $(call run_args,+period_ns=1.176 $(ECO_BENCH_CHECKS)); $(call run_log,$(ECO_BENCH_DIR)/skew,_skew); \
	    $(call run_bench,$(ECO_BENCH_DIR)/skew,$$args,tb/mcs_top_tb_skew.f,mcs_top_tb) > $$log 2>&1; $(judge_eco_run); \
	done; exit $$failed

# Each bad case, applied to one file of a copy of the patched sources,
# must fail its partition run: CASE:FILE:RUN
ECO_BENCH_FAULTS := count_age_short:model/mcs_model_pkg.sv:workload \
                    copy_bound_short:tb/mcs_chan_checker.sv:miss_only \
                    count_copy_load_always:rtl/common/mcs_count_cdc.sv:reset_chan \
                    count_copy_hold_open:rtl/common/mcs_count_cdc.sv:reset_chan \
                    config_copy_load_always:rtl/common/mcs_cfg_cdc.sv:miss_only

.PHONY: sim-eco-fault
sim-eco-fault: $(ECO_SOURCE)/copied
	@failed=0; for entry in $(ECO_BENCH_FAULTS); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; run=$${rest#*:}; \
	    copy=$(ECO_BENCH_DIR)/faults/$$case; rm -rf $$copy; mkdir -p $$copy; \
	    cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $$copy/; \
	    sed -f tests/cases/$$case.sed $(ECO_SOURCE)/$$file > $$copy/$$file; \
	    if cmp -s $(ECO_SOURCE)/$$file $$copy/$$file; then echo "FAIL  $$case changed nothing"; failed=1; continue; fi; \
	    $(call run_args,$(ECO_BENCH_CHECKS)); log=$$copy/$$run.log; \
	    ( cd $$copy && $(call run_bench,$$copy,$$args,tb/mcs_chan_tb.f,mcs_chan_tb) ) > $$log 2>&1; status=$$?; \
	    if { [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log; } || grep -qE $(copy_faults) $$log; then \
	        echo "EXPECTED  $$case fails $$run"; \
	    else echo "FAIL  $$case: $$run did not fail ($$log)"; failed=1; fi; \
	done; exit $$failed

# SRAM port accesses and clock edges of each slice in the workload run,
# counted by a monitor bound into the slices
SRAM_ACCESS_DIR := build/sram_access

.PHONY: sram-access
sram-access:
	@mkdir -p $(SRAM_ACCESS_DIR)
	@$(call run_bench,$(SRAM_ACCESS_DIR),tests/mcs_sram_monitor.sv +test=workload +period_ns=1.176) > $(SRAM_ACCESS_DIR)/workload.log 2>&1; \
	    status=$$?; grep -E '^(SRAM|BENCH)' $(SRAM_ACCESS_DIR)/workload.log; exit $$status

# ==================================================================
# Models, CI and the project's own checks
# ==================================================================

include formal/model.mk
include formal/proof.mk
include scripts/ci.mk
-include scripts/checks.mk
include scripts/handoff.mk

# ==================================================================
# Sign-off of every level
# ==================================================================

# Rebuilds both levels to GDS, runs the sign-off command on each, and
# then the project's own checks. Release 1.3's two sign-off runs go side
# by side, each with SIGNOFF_THREADS, because the top's takes hours.
SIGNOFF_THREADS ?= 7

# Extra options of every sign-off run, such as -D stage=detail_place
SIGNOFF_OPTIONS ?=

# Each recipe prints the verdict line and ends with the command's own
# status, so that a failing level stops the own checks.
# SIGNOFF OPEN and PARTIAL exit 0 and let the next level go on.
# $(call signoff_level,LEVEL,OPTIONS,LOG)
define signoff_level
	@mkdir -p $(dir $(3))
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(2) $(SIGNOFF_OPTIONS) > $(3) 2>&1; \
	status=$$?; tail -n 1 $(3); exit $$status
endef

# Release 1.1's own sign-off, as its commit ran it. The record check
# judges the figures against the committed runs/signoff.csv.
.PHONY: signoff-1.1 signoff-chan signoff-top
signoff-1.1: signoff-chan signoff-top
	$(MAKE) --no-print-directory own-checks

signoff-chan: chan
	$(call signoff_level,mcs_chan,,build/signoff_mcs_chan.log)

signoff-top: top | signoff-chan
	$(call signoff_level,mcs_top,,build/signoff_mcs_top.log)

# Release 1.3. The frozen 1.1 layouts are rebuilt beside the release
# tree's layouts of both levels, which write only under their own
# folder, and then checked against the digests of R21. Both release
# configurations are then signed off side by side, and the project's
# checks run on the new layouts, with the partition's equivalence and
# the benches with the copy checks. Those last three steps all run even
# when one of them fails, so that a failing project check (listed or
# not) does not hide the equivalence and bench results; make signoff
# then exits non-zero, and the log names each step that failed.
FROZEN_DIGESTS := runs/r21_digests.sha256

.PHONY: signoff signoff-chan-eco signoff-top-eco frozen-digests frozen-digests-fault
signoff:
	$(MAKE) --no-print-directory -j2 chan top chan-eco top-eco
	$(MAKE) --no-print-directory frozen-digests
	$(MAKE) --no-print-directory -j2 signoff-chan-eco signoff-top-eco
	@status=0; \
	$(MAKE) --no-print-directory own-checks-eco || { status=1; echo "signoff: own-checks-eco failed; the steps after it still run"; }; \
	$(MAKE) --no-print-directory eqcheck-chan-eco || { status=1; echo "signoff: eqcheck-chan-eco failed"; }; \
	$(MAKE) --no-print-directory sim-eco || { status=1; echo "signoff: sim-eco failed"; }; \
	exit $$status

frozen-digests:
	python3 scripts/frozen_digests.py --build build --against $(FROZEN_DIGESTS)

# One byte added to a copy of the partition's final DEF must fail
frozen-digests-fault:
	@mkdir -p build/checks/faults
	cp $(CHAN)/final.def build/checks/faults/frozen_changed.def
	echo "# changed" >> build/checks/faults/frozen_changed.def
	@python3 scripts/frozen_digests.py --build build --against $(FROZEN_DIGESTS) \
	    --file mcs_chan/final.def=build/checks/faults/frozen_changed.def > build/checks/faults/frozen_digests.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)  ' build/checks/faults/frozen_digests.log; \
	if [ $$status -eq 0 ]; then echo "the bad case passed"; exit 1; fi; \
	grep -q '^FAIL  frozen_digests mcs_chan/final.def: digest' build/checks/faults/frozen_digests.log \
	    || { echo "the bad case failed for another reason"; exit 1; }; \
	echo "EXPECTED  failure, build/checks/faults/frozen_digests.log"

signoff-chan-eco: chan-eco
	$(call signoff_level,mcs_chan_eco,,build/signoff_mcs_chan_eco.log)

signoff-top-eco: top-eco
	$(call signoff_level,mcs_top_eco,,build/signoff_mcs_top_eco.log)

# ==================================================================
# Figures of record
# ==================================================================

# After a change that moves the figures, make record signs both levels
# off with --record, which rewrites their rows of runs/signoff.csv in
# place of the record check. Commit the file only from a run whose
# levels both passed.
.PHONY: record record-chan record-top
record: record-chan record-top

record-chan: chan
	$(call signoff_level,mcs_chan,--record,build/record_mcs_chan.log)

record-top: top | record-chan
	$(call signoff_level,mcs_top,--record,build/record_mcs_top.log)

.PHONY: record-eco record-chan-eco record-top-eco
record-eco: record-chan-eco record-top-eco

record-chan-eco: chan-eco
	$(call signoff_level,mcs_chan_eco,--record,build/record_mcs_chan_eco.log)

record-top-eco: top-eco | record-chan-eco
	$(call signoff_level,mcs_top_eco,--record,build/record_mcs_top_eco.log)

# ==================================================================
# Release bars
# ==================================================================

# The release bars of both levels, the partition first, each in a
# folder of its own so that the sign-off reports stay
RELEASE_DIR := build/release

.PHONY: release release-chan release-top
release: release-chan release-top

release-chan: chan
	$(call signoff_level,mcs_chan,--release --out $(RELEASE_DIR)/mcs_chan,$(RELEASE_DIR)/mcs_chan.log)

release-top: top | release-chan
	$(call signoff_level,mcs_top,--release --out $(RELEASE_DIR)/mcs_top,$(RELEASE_DIR)/mcs_top.log)

.PHONY: release-eco release-chan-eco release-top-eco
release-eco: release-chan-eco release-top-eco

release-chan-eco: chan-eco
	$(call signoff_level,mcs_chan_eco,--release --out $(RELEASE_DIR)/mcs_chan_eco,$(RELEASE_DIR)/mcs_chan_eco.log)

release-top-eco: top-eco | release-chan-eco
	$(call signoff_level,mcs_top_eco,--release --out $(RELEASE_DIR)/mcs_top_eco,$(RELEASE_DIR)/mcs_top_eco.log)

# ==================================================================
# Housekeeping
# ==================================================================

.PHONY: clean
clean:
	rm -rf $(CHAN) $(TOP)
