# MUTANT PROOFS
# Sequential equivalence of the bench's mutant survivors with the original RTL
# (doc/verification.rst): each patch of tests/cases/mutant_*.patch is applied to a copy of the
# RTL, and Yosys (read_slang, miter, clk2fflogic) with ABC's dprove, or k-induction on the miter
# that dprove reduces, proves the copy equal to the original at the ports of its proof top, or
# finds a difference. The fault cases (tests/cases/mutant_fault_*.patch) are observable changes
# that each proof top must report as not equal. Only the expected result of every proof passes;
# an undecided proof or a time-out fails. The run record is runs/mutant_proofs.rst.
.PHONY: mutant-proofs

MUTANT_PROOFS_DIR := build/formal
MUTANT_PROOFS_JOBS := 4

mutant-proofs:
	python3 tests/formal/mutant_proofs.py --out $(MUTANT_PROOFS_DIR) -j $(MUTANT_PROOFS_JOBS)

# Survivor 14 in two parts, the pair property and the memory property, with their fault cases;
# the pair needs up to 20 minutes of PDR, so this target is not a CI step
.PHONY: mutant-proofs-14

mutant-proofs-14:
	python3 tests/formal/mutant_proofs.py --out $(MUTANT_PROOFS_DIR) -j $(MUTANT_PROOFS_JOBS) --group 14
