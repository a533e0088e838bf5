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
