# Equivalence proofs of mutants that no bench run can catch

.PHONY: mutant-proofs

# Fails on a proof that does not close, and on a control mutant that it does not find
mutant-proofs:
	python3 tests/mutants/prove.py --out build/mut/proofs
