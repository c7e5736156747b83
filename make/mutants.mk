# window invariant and equivalence proofs of the surviving mutants
MUTANT_DIR ?= build/mutants
MUTANT_THREADS ?= 4

.PHONY: mutant-proofs mutant-live

# sby exits non-zero on a failed, undecided or timed-out proof, and on a control that passes
mutant-proofs:
	mkdir -p $(MUTANT_DIR)
	cd formal && sby -f -j $(MUTANT_THREADS) --prefix $(abspath $(MUTANT_DIR))/window window_invariant.sby
	cd formal && sby -f -j $(MUTANT_THREADS) --prefix $(abspath $(MUTANT_DIR))/end_next end_next_equivalence.sby
	cd formal && sby -f -j $(MUTANT_THREADS) --prefix $(abspath $(MUTANT_DIR))/timer timer_write_equivalence.sby \
		mutant104 mutant105 stuck104

# bounded runs through the init sweep that show both timer mutants active, 35 to 85 minutes each
mutant-live:
	mkdir -p $(MUTANT_DIR)
	cd formal && sby -f -j $(MUTANT_THREADS) --prefix $(abspath $(MUTANT_DIR))/timer timer_write_equivalence.sby \
		live104 live105 rows104
