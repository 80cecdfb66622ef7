# Equivalence proofs of surviving mutants

MUTANT_PROOF_CASES ?= tests/cases/mutant_proofs.txt
MUTANT_PROOF_FAULTS ?= tests/cases/mutant_proofs_faults.txt
MUTANT_PROOF_BUDGET_S ?= 600

# Every listed mutant must be proved equal to its unit by the equivalence
# checker. A case that is not equivalent or undecided fails the target.
.PHONY: mutant-proofs mutant-proofs-faults mutant-miter
mutant-proofs:
	MUTANT_EQUIV="$(MUTANT_EQUIV)" THREADS=$(THREADS) MUTANT_PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) \
	bash scripts/mutant_proofs.sh $(MUTANT_PROOF_CASES) proved

# Planted faults, each of which the equivalence checker must find not equivalent
mutant-proofs-faults:
	MUTANT_EQUIV="$(MUTANT_EQUIV)" THREADS=$(THREADS) MUTANT_PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) \
	bash scripts/mutant_proofs.sh $(MUTANT_PROOF_FAULTS) differs

# Stand-in proofs by a miter in Yosys and SymbiYosys, only for the cases that
# the equivalence checker left undecided. They never make mutant-proofs pass.
MUTANT_MITER_NAMES ?= summed-stuck-1
mutant-miter:
	@status=0; for name in $(MUTANT_MITER_NAMES); do \
	  bash scripts/mutant_miter.sh $(MUTANT_PROOF_CASES) $$name || status=1; \
	done; exit $$status
