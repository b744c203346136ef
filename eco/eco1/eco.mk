# ECO 1
# The patches of ECO 1 go into a copy of the sources, never into the tree itself, so that make
# still rebuilds release 1.0 unchanged. Its stages start from the release's final database.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := design.json $(shell git ls-files rtl tb model constraints doc 2>/dev/null)
ECO1_DESIGN := $(ECO1)/design.json

.PHONY: eco1-src eco1-synth

# PATCHED SOURCES
eco1-src: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1/design_json.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1/design_json.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# SYNTHESIS OF THE PATCHED RTL
ECO1_SYNTH_DIR := $(ECO1)/synth
ECO1_SYNTH := $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH): FUNC_SDC := $(ECO1_SRC)/constraints/func.sdc
$(ECO1_SYNTH): DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
$(ECO1_SYNTH): $(ECO1_DESIGN) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# ECO 1 BENCH
.PHONY: eco1-model-test eco1-adapting-frames eco1-adapting-frames-fault eco1-new-logic-mutants \
	eco1-signoff-bench eco1-readback-pair
ECO1_BENCH := $(ECO1)/bench
ECO1_NO_RESTORE := $(ECO1_BENCH)/no_restore

# The model's tests read their case files from tests/cases beside the model
eco1-model-test: $(ECO1_DESIGN)
	mkdir -p $(ECO1_SRC)/tests/cases
	cp tests/cases/*.case $(ECO1_SRC)/tests/cases/
	$(PYTHON) -B -m unittest discover -s $(ECO1_SRC)/model -p 'test_*.py' -v

# Adapting frames of each release test, with the patched bench on the release RTL and on the
# ECO 1 RTL, at 16 and at 8 lanes. The counts must be equal.
eco1-adapting-frames: $(ECO1_DESIGN)
	$(PYTHON) -B eco/eco1/adapting_frames.py --lanes 16 --out $(ECO1_BENCH)
	$(PYTHON) -B eco/eco1/adapting_frames.py --lanes 8 --out $(ECO1_BENCH)

# A bench copy that does not write CTRL again after a mic fault must fail the comparison.
# Backpressure is left out because it then also loses a reply (runs/eco1_bench.rst).
eco1-adapting-frames-fault: $(ECO1_DESIGN)
	mkdir -p $(ECO1_NO_RESTORE)/tb
	cp $(ECO1_SRC)/tb/anc_reference_pkg.sv $(ECO1_NO_RESTORE)/tb/
	sed '/^  task automatic restore_ctrl();$$/,/^  endtask$$/{/send_reg_write/d}' \
		$(ECO1_SRC)/tb/anc_engine_tb.sv > $(ECO1_NO_RESTORE)/tb/anc_engine_tb.sv
	! cmp -s $(ECO1_SRC)/tb/anc_engine_tb.sv $(ECO1_NO_RESTORE)/tb/anc_engine_tb.sv
	! $(PYTHON) -B eco/eco1/adapting_frames.py --lanes 16 --out $(ECO1_NO_RESTORE) --builds $(ECO1_BENCH) \
		--eco-bench $(ECO1_NO_RESTORE)/tb --eco-name no_restore --tests back_to_back,malformed_frames \
		> $(ECO1_NO_RESTORE)/compare.log 2>&1
	cat $(ECO1_NO_RESTORE)/compare.log
	grep -q "^FAIL adapting frames at 16 lanes, back_to_back: 17 under release 1.0, 11 under ECO 1" $(ECO1_NO_RESTORE)/compare.log
	grep -q "^FAIL adapting frames at 16 lanes, malformed_frames: 20 under release 1.0, 8 under ECO 1" $(ECO1_NO_RESTORE)/compare.log
	@echo "eco1-adapting-frames found both differences"

# Mutants of the new lines of the RTL patch. Giving the write priority over the clear is not
# visible at the ports, since the two never meet, so the check must report it as a survivor.
ECO1_NEW_LOGIC_MUTANTS := tests/cases/eco1_mutant_no_clear.patch tests/cases/eco1_mutant_whole_ctrl.patch \
	tests/cases/eco1_mutant_set.patch
eco1-new-logic-mutants: $(ECO1_DESIGN)
	$(PYTHON) -B eco/eco1/new_logic_mutants.py --out $(ECO1_BENCH)/mutants $(ECO1_NEW_LOGIC_MUTANTS) \
		--survivor tests/cases/eco1_mutant_write_wins.patch

eco1-signoff-bench: $(ECO1_DESIGN)
	signoff run signoff/$(DESIGN_TOP)_eco1.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out build/signoff_eco1_bench

# Listed miss, not a CI step: two READBACKs while the egress is busy lose the first reply
eco1-readback-pair: $(ECO1_DESIGN)
	$(PYTHON) -B eco/eco1/bench_run.py +test=readback_pair --builds $(ECO1_BENCH)
