# ------------------------------------------------------------------
# equivalence_eco.mk
# Equivalence of the release 1.2 ECO partition
# ------------------------------------------------------------------

# Release 1.3 lays the partition out again, so no makefile includes
# this one. It runs at commit 258efb1, where tools/equivalence.mk held
# it and the 1.2 ECO rules built build/mcs_chan_eco.

# The ECO's final netlist against the synthesis of the patched RTL,
# and that synthesis against the patched RTL. The second check
# needs the first, so together they prove the final netlist against
# the RTL.
EQUIVALENCE_ECO_DIR     ?= build/mcs_chan_eco/eqcheck
EQUIVALENCE_ECO_THREADS ?= 4
EQUIVALENCE_ECO_FAULT   := tests/cases/equivalence_eco_swapped_pins.sed
CHAN_ECO_RTL            := $(addprefix $(CHAN_ECO)/src/,$(CHAN_RTL))

# The checker's own thread count, since THREADS stays that of the
# 1.1 stamps.
# $(call equivalence_eco_job,DIR)
define equivalence_eco_job
	sed 's/^threads:.*/threads: $(EQUIVALENCE_ECO_THREADS)/' tools/eqcheck_mcs_chan_eco.yaml > $(1)/job.yaml
endef

# $(call equivalence_eco_libs,DIR)
define equivalence_eco_libs
	rm -rf $(1)
	mkdir -p $(1)/in
	for lib in $(EQUIVALENCE_LIBS); do \
	    if [ -f $(EQUIVALENCE_LIB_DIR)/$$lib.gz ]; then zcat $(EQUIVALENCE_LIB_DIR)/$$lib.gz; else cat $(EQUIVALENCE_LIB_DIR)/$$lib; fi \
	        > $(1)/in/$$lib || exit 1; \
	done
endef

# Final netlist against the synthesized one, which needs no hints
# $(call equivalence_eco_final_inputs,DIR)
define equivalence_eco_final_inputs
	$(call equivalence_eco_libs,$(1))
	LEVEL=mcs_chan_eco STAGE=final NETLIST=$(1)/in/net.v \
	    $(LAYOUT) -log $(1)/netlist.log scripts/write_netlist.tcl > /dev/null
	cp $(CHAN_ECO)/synth.v $(1)/in/ref_netlist.v
	$(REFERENCE) --top mcs_chan $(addprefix --lib $(1)/in/,$(EQUIVALENCE_LIBS)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt \
	    -o $(1)/in/ref.v $(1)/in/ref_netlist.v > $(1)/reference.log 2>&1
	$(call equivalence_eco_job,$(1))
	sed -i '/^hints:/d' $(1)/job.yaml
endef

# Synthesized netlist against the patched RTL. Both keep scan_out,
# which the RTL ties low.
# $(call equivalence_eco_rtl_inputs,DIR)
define equivalence_eco_rtl_inputs
	$(call equivalence_eco_libs,$(1))
	cp $(CHAN_ECO)/synth.v $(1)/in/net.v
	$(REFERENCE) --top mcs_chan $(addprefix --lib $(1)/in/,$(EQUIVALENCE_LIBS)) \
	    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(CHAN_ECO_RTL) > $(1)/reference.log 2>&1
	cp -r $(CHAN_ECO)/stages $(1)/in/stages
	$(call equivalence_eco_job,$(1))
endef

.PHONY: eqcheck-chan-eco eqcheck-chan-eco-rtl eqcheck-chan-eco-synth eqcheck-chan-eco-fault
eqcheck-chan-eco: eqcheck-chan-eco-rtl eqcheck-chan-eco-synth

eqcheck-chan-eco-synth: $(CHAN_ECO)/final.odb
	$(call equivalence_eco_final_inputs,$(EQUIVALENCE_ECO_DIR)/synth)
	cd $$(realpath $(EQUIVALENCE_ECO_DIR)/synth) && \
	    $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -i verdict run.log | tail -n 1; exit $$status

eqcheck-chan-eco-rtl: eqcheck-chan-eco-synth $(CHAN_ECO)/synth.v
	$(call equivalence_eco_rtl_inputs,$(EQUIVALENCE_ECO_DIR)/rtl)
	cd $$(realpath $(EQUIVALENCE_ECO_DIR)/rtl) && \
	    $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -i verdict run.log | tail -n 1; exit $$status

# One swapped input of a gate that the ECO added must end in a
# difference with a trace
eqcheck-chan-eco-fault: $(CHAN_ECO)/final.odb
	$(call equivalence_eco_final_inputs,$(EQUIVALENCE_ECO_DIR)/fault)
	mv $(EQUIVALENCE_ECO_DIR)/fault/in/net.v $(EQUIVALENCE_ECO_DIR)/fault/in/net_clean.v
	sed -f $(EQUIVALENCE_ECO_FAULT) $(EQUIVALENCE_ECO_DIR)/fault/in/net_clean.v > $(EQUIVALENCE_ECO_DIR)/fault/in/net.v
	! cmp -s $(EQUIVALENCE_ECO_DIR)/fault/in/net_clean.v $(EQUIVALENCE_ECO_DIR)/fault/in/net.v || \
	    { echo "$(EQUIVALENCE_ECO_FAULT) changed nothing"; exit 1; }
	cd $$(realpath $(EQUIVALENCE_ECO_DIR)/fault) && \
	    $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Found difference for|Verdict' run.log | tail -n 2; \
	    [ $$status -eq 1 ] || { echo "expected exit 1, got $$status"; exit 1; }; \
	    [ -s trace.vcd ] || { echo "no trace of the difference"; exit 1; }
