# Equivalence proofs of mutants that no bench run can catch

.PHONY: mutant-proofs

# Fails on a proof that does not close, and on a control mutant that it does not find.
# Four proofs run side by side, since one takes up to ten minutes.
mutant-proofs:
	python3 tests/mutants/prove.py --out build/mut/proofs --jobs 4
