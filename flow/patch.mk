# ------------------------------------------------------------------
# patch.mk
# Partition ECO of release 1.2 on the 1.1 layout
# ------------------------------------------------------------------

# Included by the Makefile after patch_source.mk. Every stage reads the
# 1.1 partition layout or an earlier ECO stage and writes only under
# $(CHAN_ECO). No 1.1 rule names a file of this folder. A stage that
# reads the 1.1 layout runs with the thread count of its stamps
# (THREADS=8), or make rebuilds 1.1 first.
CHAN_ECO_RTL := $(addprefix $(CHAN_ECO)/src/,$(CHAN_RTL))

# ==================================================================
# Synthesis of the patched copy
# ==================================================================

$(CHAN_ECO)/synth.stamp: $(CHAN_ECO)/src/copied FORCE
	$(call stamp,$@,$(CHAN_ECO_RTL) constraints/mcs_chan_func.sdc tools/synth.tcl,$(SYNTHESIS_WORDS))

$(CHAN_ECO)/synth.v: $(CHAN_ECO)/synth.stamp
	$(call synthesize,mcs_chan,$(CHAN_ECO),constraints/mcs_chan_func.sdc,,$(CHAN_ECO_RTL))

.PHONY: synth-chan-eco
synth-chan-eco: $(CHAN_ECO)/synth.v

# ==================================================================
# Layout stages
# ==================================================================

# Every stage reads the 1.1 layout or the previous ECO stage and saves
# its own .odb and .def. The stamps hold the inputs' content and the
# layout tool's words, as those of 1.1 do.
PATCH_SETTINGS := flow/patch_library.tcl flow/settings/mcs_chan.tcl flow/settings/mcs_chan_eco.tcl \
                  constraints/mcs_chan_func.sdc
PATCH_TIMED    := flow/modes.tcl constraints/mcs_chan_shift.sdc

# $(call patch_stage,STAGE)
patch_stage = ECO_DIR=$(CHAN_ECO) LEVEL=mcs_chan $(LAYOUT) -log $(CHAN_ECO)/$(1).log flow/patch_$(1).tcl > /dev/null

# $(call patch_rules,STAGE,PREVIOUS OUTPUT,OTHER INPUTS)
define patch_rules
$(CHAN_ECO)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/patch_$(1).tcl $(3) $(PATCH_SETTINGS),$(LAYOUT_WORDS))

$(CHAN_ECO)/$(1).odb: $(CHAN_ECO)/$(1).stamp
	$$(call patch_stage,$(1))
endef

# The netlist stage first finds the changed and new registers and their
# cones in the two syntheses
PATCH_CONES = python3 flow/patch_cones.py $(CHAN)/synth.v $(CHAN_ECO)/synth.v \
    --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --synchronizers '*sync_stage1*' '*sync_stage2*' \
    --out $(CHAN_ECO)/netlist/cones.tcl --report $(CHAN_ECO)/netlist/registers.txt

$(CHAN_ECO)/netlist.stamp: $(CHAN)/final.odb $(CHAN)/synth.v $(CHAN_ECO)/synth.v FORCE
	$(call stamp,$@,$(CHAN)/final.odb $(CHAN)/synth.v $(CHAN_ECO)/synth.v $(CHAN)/scan_chains.txt \
	    flow/patch_cones.py flow/patch_netlist.tcl $(PATCH_SETTINGS),$(LAYOUT_WORDS))

$(CHAN_ECO)/netlist.odb: $(CHAN_ECO)/netlist.stamp
	@mkdir -p $(CHAN_ECO)/netlist
	$(PATCH_CONES) > $(CHAN_ECO)/netlist/cones.log
	$(call patch_stage,netlist)

$(eval $(call patch_rules,place,$(CHAN_ECO)/netlist.odb))
$(eval $(call patch_rules,route,$(CHAN_ECO)/place.odb,$(PATCH_TIMED)))
$(eval $(call patch_rules,repair,$(CHAN_ECO)/route.odb,$(PATCH_TIMED)))
$(eval $(call patch_rules,finish,$(CHAN_ECO)/repair.odb,$(PATCH_TIMED)))

# The finish stage also writes the final database, DEF, netlists and
# parasitics
CHAN_ECO_FINAL := $(addprefix $(CHAN_ECO)/,final.odb final.def final.v final_power.v final.spef)
$(CHAN_ECO_FINAL): $(CHAN_ECO)/finish.odb ;

# ==================================================================
# GDS and views
# ==================================================================

$(CHAN_ECO)/gds.stamp: $(CHAN_ECO)/final.def FORCE
	$(call stamp,$@,$(CHAN_ECO)/final.def flow/gds.py,$(GDS_WORDS))

$(CHAN_ECO)/final.gds: $(CHAN_ECO)/gds.stamp
	$(GDS_MERGE) flow/gds.py $(CHAN_ECO)/final.def $@ > $(CHAN_ECO)/gds.log 2>&1

# Each corner's view in a session of its own, under the cell name
# mcs_chan
CHAN_ECO_VIEWS := $(CHAN_ECO)/views/mcs_chan.lef $(foreach corner,slow fast typical,$(CHAN_ECO)/views/mcs_chan_$(corner).lib)

$(CHAN_ECO)/views.stamp: $(CHAN_ECO)/finish.odb FORCE
	$(call stamp,$@,$(CHAN_ECO_FINAL) flow/patch_views.tcl flow/patch_library.tcl constraints/mcs_chan_func.sdc,$(LAYOUT_WORDS))

$(CHAN_ECO_VIEWS) &: $(CHAN_ECO)/views.stamp
	$(foreach corner,slow fast typical,CORNER=$(corner) ECO_DIR=$(CHAN_ECO) LEVEL=mcs_chan $(LAYOUT) \
	    -log $(CHAN_ECO)/views_$(corner).log flow/patch_views.tcl > /dev/null &&) true

# The partition's abstract must stay that of 1.1, byte for byte
.PHONY: eco-lef eco-lef-fault
eco-lef: $(CHAN_ECO)/views/mcs_chan.lef
	python3 scripts/lef_equal.py $(CHAN)/views/mcs_chan.lef $(CHAN_ECO)/views/mcs_chan.lef

# One pin of the abstract moved by one grid step must fail
eco-lef-fault:
	@mkdir -p build/checks/faults
	sed -f tests/cases/lef_equal_moved_pin.sed $(CHAN)/views/mcs_chan.lef > build/checks/faults/lef_equal_moved_pin.lef
	@python3 scripts/lef_equal.py $(CHAN)/views/mcs_chan.lef build/checks/faults/lef_equal_moved_pin.lef \
	    > build/checks/faults/lef_equal.log 2>&1; \
	status=$$?; cat build/checks/faults/lef_equal.log; \
	if [ $$status -eq 0 ]; then echo "the bad case passed"; exit 1; fi; \
	grep -q '^FAIL  lef_equal: .* differs at line [0-9]*' build/checks/faults/lef_equal.log \
	    || { echo "the bad case failed for another reason"; exit 1; }; \
	echo "EXPECTED  failure, build/checks/faults/lef_equal.log"

# ==================================================================
# Changes against 1.1
# ==================================================================

# Cells by scripts/eco_cells.py, and rerouted nets, fill apart
$(CHAN_ECO)/changes.txt: $(CHAN)/final.def $(CHAN_ECO)/final.def scripts/eco_cells.py flow/patch_nets.py
	python3 scripts/eco_cells.py $(CHAN)/final.def $(CHAN_ECO)/final.def --report $(CHAN_ECO)/changes_cells.txt > $@.new
	python3 flow/patch_nets.py $(CHAN)/final.def $(CHAN_ECO)/final.def --report $(CHAN_ECO)/changes_nets.txt >> $@.new
	mv $@.new $@
	cat $@

# The clock tree reports come from the tree-eco rule of
# scripts/eco_checks.mk, which reads the ECO views
$(CHAN_ECO)/finish/clock_clk_ch_slow.txt $(CHAN_ECO)/finish/clock_clk_ch_fast.txt: | $(CHAN_ECO_VIEWS)

# ==================================================================
# Targets
# ==================================================================

CHAN_ECO_TREE := $(CHAN_ECO)/finish/clock_clk_ch_slow.txt $(CHAN_ECO)/finish/clock_clk_ch_fast.txt

.PHONY: netlist-chan-eco place-chan-eco route-chan-eco repair-chan-eco finish-chan-eco gds-chan-eco \
        views-chan-eco changes-chan-eco chan-eco chan-eco-empty
netlist-chan-eco: $(CHAN_ECO)/netlist.odb
place-chan-eco:   $(CHAN_ECO)/place.odb
route-chan-eco:   $(CHAN_ECO)/route.odb
repair-chan-eco:  $(CHAN_ECO)/repair.odb
finish-chan-eco:  $(CHAN_ECO_FINAL)
gds-chan-eco:     $(CHAN_ECO)/final.gds
views-chan-eco:   $(CHAN_ECO_VIEWS)
changes-chan-eco: $(CHAN_ECO)/changes.txt
chan-eco:         gds-chan-eco views-chan-eco eco-lef changes-chan-eco $(CHAN_ECO_TREE)

# The same flow on a copy with no patch, in a folder of its own. It
# must add, remove, resize and move no cell other than fill.
CHAN_ECO_EMPTY := build/mcs_chan_eco/empty

chan-eco-empty:
	$(MAKE) --no-print-directory CHAN_ECO=$(CHAN_ECO_EMPTY) ECO_PATCHES= eco-source chan-eco
	grep -q '^PASS  eco_cells: cells 0 added (limit [0-9]*), 0 removed, 0 resized, 0 moved (limit 0), 0 with a new status;' \
	    $(CHAN_ECO_EMPTY)/changes.txt || { echo "FAIL  the empty patch changed cells other than fill"; exit 1; }
