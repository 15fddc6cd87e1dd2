# ==============================================================================
# proofs.mk : port equivalence proofs of surviving mutants
# ==============================================================================

RTL_DIR       ?= rtl
PROOF_DIR     ?= build/proofs
PROOF_EDITS   ?= tb/proofs/capture_term_high.edit
PROOF_JOBS    ?= $(THREADS)
PROOF_TIMEOUT ?= 600

# units in the order of design.json
PROOF_RTL := $(addprefix $(RTL_DIR)/,orc_sync.sv orc_clock_gate.sv orc_tag_ram.sv orc_line_ram.sv \
             orc_count_ram.sv orc_lookup.sv orc_address.sv orc_allocator.sv orc_line_manager.sv \
             orc_apb_regs.sv orc_cache.sv)
export PROOF_RTL PROOF_JOBS PROOF_TIMEOUT

.PHONY: mutant-proofs

# Each edit is one mutant. A proof that fails, times out or ends undecided fails
# the target: make mutant-proofs PROOF_EDITS=tb/proofs/capture_term_low.edit
mutant-proofs:
	@for edit in $(PROOF_EDITS); do \
	  tb/proofs/prove.sh $$edit $(PROOF_DIR)/$$(basename $$edit .edit) || exit 1; \
	done
