# ------------------------------------------------------------------
# proof.mk
# Formal proofs of the RTL against the macro models
# ------------------------------------------------------------------

PROOF_DIR := build/formal

# Each gated SRAM wrapper against the ungated macro. A proof passes on
# the RTL, and the same proof on a wrapper with a wrong gate enable
# must end in a counterexample.
.PHONY: proof-sram-gating
proof-sram-gating:
	@mkdir -p $(PROOF_DIR)/fault
	@sed -f tests/cases/sram_gating_vc_by_write.sed rtl/top/mcs_vc_ram.sv > $(PROOF_DIR)/fault/mcs_vc_ram.sv
	@sed -f tests/cases/sram_gating_read_by_write.sed rtl/top/mcs_queue_ram.sv > $(PROOF_DIR)/fault/mcs_queue_ram.sv
	@for file in mcs_vc_ram mcs_queue_ram; do \
	    ! cmp -s rtl/top/$$file.sv $(PROOF_DIR)/fault/$$file.sv || { echo "fault left $$file unchanged"; exit 1; }; \
	done
	@failed=0; for task in vc_ram queue_ram; do \
	    (cd formal && sby -f mcs_sram_gating.sby -d ../$(PROOF_DIR)/sram_gating_$$task $$task) > $(PROOF_DIR)/sram_gating_$$task.log 2>&1; \
	    status=$$?; echo "$$task: $$(tail -n 1 $(PROOF_DIR)/sram_gating_$$task.log | sed 's/^SBY [0-9:]* //'), exit $$status"; \
	    [ $$status -eq 0 ] || failed=1; \
	    (cd formal && sby -f mcs_sram_gating.sby -d ../$(PROOF_DIR)/sram_gating_$${task}_fault $${task}_fault) > $(PROOF_DIR)/sram_gating_$${task}_fault.log 2>&1; \
	    status=$$?; echo "$${task}_fault: $$(grep -m 1 'failed assertion' $(PROOF_DIR)/sram_gating_$${task}_fault.log | sed 's/^SBY [0-9:]* //'), exit $$status"; \
	    [ $$status -eq 2 ] && grep -q 'failed assertion' $(PROOF_DIR)/sram_gating_$${task}_fault.log || failed=1; \
	done; exit $$failed
