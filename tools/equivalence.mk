# ------------------------------------------------------------------
# equivalence.mk
# Equivalence of the placed partition netlist with its RTL
# ------------------------------------------------------------------

EQUIVALENCE = eqcheck
REFERENCE   = gatesyn ref

EQUIVALENCE_DIR       ?= build/ci/eqcheck
EQUIVALENCE_FAULT_DIR ?= $(EQUIVALENCE_DIR)_fault
EQUIVALENCE_FAULT     := tests/cases/equivalence_swapped_pins.sed

# Slow corner cells of every threshold, unpacked for the checker
EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,RVT LVT SLVT, \
    asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
    asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
    asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
    asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
    asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# ==================================================================
# Inputs
# ==================================================================

# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real folder with the inputs in in/. The
# stages come from the synthesis run behind the stitched layout.
# $(call equivalence_inputs,DIR)
define equivalence_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	for lib in $(EQUIVALENCE_LIBS); do \
	    if [ -f $(EQUIVALENCE_LIB_DIR)/$$lib.gz ]; then zcat $(EQUIVALENCE_LIB_DIR)/$$lib.gz; else cat $(EQUIVALENCE_LIB_DIR)/$$lib; fi \
	        > $(1)/in/$$lib || exit 1; \
	done
	LEVEL=mcs_chan STAGE=scan_stitch NETLIST=$(1)/in/net.v \
	    $(LAYOUT) -log $(1)/netlist.log scripts/write_netlist.tcl > /dev/null
	$(REFERENCE) --top mcs_chan $(addprefix --lib $(1)/in/,$(EQUIVALENCE_LIBS)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt \
	    -o $(1)/in/ref.v $(CHAN_RTL) > $(1)/reference.log 2>&1
	cp -r $(CHAN)/stages $(1)/in/stages
	sed 's/^threads:.*/threads: $(THREADS)/' tools/eqcheck_mcs_chan.yaml > $(1)/job.yaml
endef

# ==================================================================
# Checks
# ==================================================================

.PHONY: eqcheck-chan eqcheck-chan-fault
eqcheck-chan: $(CHAN)/scan_stitch.odb
	$(call equivalence_inputs,$(EQUIVALENCE_DIR))
	cd $$(realpath $(EQUIVALENCE_DIR)) && \
	    $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -i verdict run.log | tail -n 1; exit $$status

# The planted change must end in a difference with a trace. A run out
# of budget (exit 2) proves nothing and fails here as well.
eqcheck-chan-fault: $(CHAN)/scan_stitch.odb
	$(call equivalence_inputs,$(EQUIVALENCE_FAULT_DIR))
	mv $(EQUIVALENCE_FAULT_DIR)/in/net.v $(EQUIVALENCE_FAULT_DIR)/in/net_clean.v
	sed -f $(EQUIVALENCE_FAULT) $(EQUIVALENCE_FAULT_DIR)/in/net_clean.v > $(EQUIVALENCE_FAULT_DIR)/in/net.v
	! cmp -s $(EQUIVALENCE_FAULT_DIR)/in/net_clean.v $(EQUIVALENCE_FAULT_DIR)/in/net.v || \
	    { echo "$(EQUIVALENCE_FAULT) changed nothing"; exit 1; }
	cd $$(realpath $(EQUIVALENCE_FAULT_DIR)) && \
	    $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Found difference for|Verdict' run.log | tail -n 2; \
	    [ $$status -eq 1 ] || { echo "expected exit 1, got $$status"; exit 1; }; \
	    [ -s trace.vcd ] || { echo "no trace of the difference"; exit 1; }

# Names by which the rest of the project calls these steps
.PHONY: equivalence-chan equivalence-chan-fault
equivalence-chan: eqcheck-chan
equivalence-chan-fault: eqcheck-chan-fault
eqcheck-chan eqcheck-chan-fault: THREADS = $(CI_THREADS)

# ==================================================================
# Top, synthesized netlist
# ==================================================================

# The top's netlist from make synth-top against its RTL, with the
# partition as a box. The SRAM clock gates are instances of the RTL,
# so they pair one to one.
EQUIVALENCE_TOP_DIR       ?= build/eqcheck_top
EQUIVALENCE_TOP_FAULT_DIR ?= $(EQUIVALENCE_TOP_DIR)_fault
EQUIVALENCE_TOP_FAULT     := tests/cases/equivalence_sram_gate_open.sed
EQUIVALENCE_TOP_LIBS      := $(EQUIVALENCE_LIBS) fakeram_256x128.lib fakeregfile_128x64.lib

# $(call equivalence_top_inputs,DIR)
define equivalence_top_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	for lib in $(EQUIVALENCE_TOP_LIBS); do \
	    if [ -f $(EQUIVALENCE_LIB_DIR)/$$lib.gz ]; then zcat $(EQUIVALENCE_LIB_DIR)/$$lib.gz; else cat $(EQUIVALENCE_LIB_DIR)/$$lib; fi \
	        > $(1)/in/$$lib || exit 1; \
	done
	$(REFERENCE) --top mcs_top $(addprefix --lib $(1)/in/,$(EQUIVALENCE_TOP_LIBS)) \
	    --blackbox mcs_chan --findings $(1)/in/findings.txt \
	    -o $(1)/in/ref.v $(TOP_RTL) > $(1)/reference.log 2>&1
	cp $(TOP)/synth.v $(1)/in/net.v
	cp -r $(TOP)/stages $(1)/in/stages
	libs=$$(printf 'in/%s, ' $(EQUIVALENCE_TOP_LIBS)); \
	    sed -e 's/^threads:.*/threads: $(THREADS)/' -e "s#^liberty_files:.*#liberty_files: [$${libs%, }]#" \
	        tools/eqcheck_mcs_top.yaml > $(1)/job.yaml
endef

.PHONY: eqcheck-top-synth eqcheck-top-synth-fault
eqcheck-top-synth: $(TOP)/synth.v
	$(call equivalence_top_inputs,$(EQUIVALENCE_TOP_DIR))
	cd $$(realpath $(EQUIVALENCE_TOP_DIR)) && \
	    $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -i verdict run.log | tail -n 1; exit $$status

# One SRAM clock gate held open must end in a difference with a trace
eqcheck-top-synth-fault: $(TOP)/synth.v
	$(call equivalence_top_inputs,$(EQUIVALENCE_TOP_FAULT_DIR))
	mv $(EQUIVALENCE_TOP_FAULT_DIR)/in/net.v $(EQUIVALENCE_TOP_FAULT_DIR)/in/net_clean.v
	sed -f $(EQUIVALENCE_TOP_FAULT) $(EQUIVALENCE_TOP_FAULT_DIR)/in/net_clean.v > $(EQUIVALENCE_TOP_FAULT_DIR)/in/net.v
	! cmp -s $(EQUIVALENCE_TOP_FAULT_DIR)/in/net_clean.v $(EQUIVALENCE_TOP_FAULT_DIR)/in/net.v || \
	    { echo "$(EQUIVALENCE_TOP_FAULT) changed nothing"; exit 1; }
	cd $$(realpath $(EQUIVALENCE_TOP_FAULT_DIR)) && \
	    $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Found difference for|Verdict' run.log | tail -n 2; \
	    [ $$status -eq 1 ] || { echo "expected exit 1, got $$status"; exit 1; }; \
	    [ -s trace.vcd ] || { echo "no trace of the difference"; exit 1; }
