# ==============================================================================
# mutants.mk   Proofs of the surviving mutants listed as equivalent
# ==============================================================================

MUTANT_CASES   := tests/cases/mutants
MUTANT_DIR     ?= $(BUILD_DIR)/mutants
MUTANT_DEPTH   ?= 16

# Survivors of the sign-off draws that doc/verification.rst lists as equivalent
MUTANTS        ?= key_cycle_length parity_q_inverted hash_q20_inverted

# A change that is not equivalent. The target fails unless its proof ends in
# a counterexample from reset, so a harness that proves nothing is noticed.
MUTANT_REFUSED ?= hash_q20_load_inverted

.PHONY: prove-mutants
prove-mutants:
	@mkdir -p $(MUTANT_DIR)
	@failed=0; \
	for name in $(MUTANTS); do \
	    scripts/mutants/prove_mutant.sh $(MUTANT_CASES)/$$name.patch $(MUTANT_DIR)/$$name $(MUTANT_DEPTH) \
	        || failed=1; \
	done; \
	for name in $(MUTANT_REFUSED); do \
	    log=$(MUTANT_DIR)/$$name.log; \
	    if scripts/mutants/prove_mutant.sh $(MUTANT_CASES)/$$name.patch $(MUTANT_DIR)/$$name $(MUTANT_DEPTH) \
	            > $$log 2>&1; then \
	        echo "PROVE_MUTANT FAIL $$name: proved, but the change is not equivalent"; failed=1; \
	    elif grep -q 'returned FAIL for basecase' $(MUTANT_DIR)/$$name/sby.log; then \
	        echo "PROVE_MUTANT PASS $$name: refused with a counterexample, as expected"; \
	    else \
	        cat $$log; echo "PROVE_MUTANT FAIL $$name: refused without a counterexample"; failed=1; \
	    fi; \
	done; \
	if (( failed )); then echo "PROVE_MUTANTS FAIL"; exit 1; fi; \
	echo "PROVE_MUTANTS PASS"
