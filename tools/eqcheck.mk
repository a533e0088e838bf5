# ------------------------------------------------------------------
# eqcheck.mk
# Equivalence of the placed partition netlist with its RTL
# ------------------------------------------------------------------

EQUIVALENCE = eqcheck
REFERENCE   = gatesyn ref

EQUIVALENCE_DIR ?= build/ci/eqcheck

# Slow corner cells of every threshold, unpacked for the checker
EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,RVT LVT SLVT, \
    asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
    asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
    asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
    asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
    asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real folder with the inputs in in/.
.PHONY: eqcheck-chan
eqcheck-chan:
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	for lib in $(EQUIVALENCE_LIBS); do \
	    if [ -f $(EQUIVALENCE_LIB_DIR)/$$lib.gz ]; then zcat $(EQUIVALENCE_LIB_DIR)/$$lib.gz; else cat $(EQUIVALENCE_LIB_DIR)/$$lib; fi \
	        > $(EQUIVALENCE_DIR)/in/$$lib || exit 1; \
	done
	LEVEL=mcs_chan STAGE=scan_stitch NETLIST=$(EQUIVALENCE_DIR)/in/net.v \
	    $(LAYOUT) -log $(EQUIVALENCE_DIR)/netlist.log scripts/write_netlist.tcl > /dev/null
	$(REFERENCE) --top mcs_chan $(addprefix --lib $(EQUIVALENCE_DIR)/in/,$(EQUIVALENCE_LIBS)) \
	    --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	    -o $(EQUIVALENCE_DIR)/in/ref.v $(CHAN_RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	job=$$(realpath tools/eqcheck_mcs_chan.yaml) && cd $$(realpath $(EQUIVALENCE_DIR)) && \
	    $(EQUIVALENCE) --config $$job > run.log 2>&1; status=$$?; \
	    grep -i verdict run.log | tail -n 1; exit $$status
