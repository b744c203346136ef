# ECO 2 BENCH
.PHONY: eco2-model-test eco2-adapting-frames eco2-adapting-frames-fault eco2-new-logic-mutants eco2-mutant-proofs \
	eco2-signoff-bench eco2-readback-pair
ECO2_BENCH := $(ECO2)/bench
ECO2_BENCH_FAULT := $(ECO2)/bench_fault
ECO2_BENCH_RELEASE := $(ECO2)/bench_release

# $(call eco2_wall,COMMANDS,FOLDERS) runs COMMANDS in one shell and prints the target's wall time,
# pass or fail. A comma inside COMMANDS would split the argument, so such text goes through a
# variable. The simulator's precompiled headers, 166 MB of the 200 MB of a bench build, are then
# deleted under FOLDERS to save disk space in CI; a build whose inputs are unchanged needs only its
# binary and stamp.
eco2_wall = start=$$(date +%s); ( $(1) ); status=$$?; $(if $(2),find $(2) -name '*.gch' -delete 2>/dev/null;) \
	echo "$@: wall $$(( $$(date +%s) - start )) s"; exit $$status

# The model's tests read their case files from tests/cases beside the model
eco2-model-test: $(ECO2_DESIGN)
	@$(call eco2_wall, mkdir -p $(ECO2_SRC)/tests/cases && cp tests/cases/*.case $(ECO2_SRC)/tests/cases/ && \
		$(PYTHON) -B -m unittest discover -s $(ECO2_SRC)/model -p 'test_*.py' -v)

# Adapting frames of each test with the ECO 2 bench on the release 1.1 RTL and on the ECO 2 RTL,
# at 16 and at 8 lanes. Counts must be equal where the packet stream does not move; a run that
# parts is reported with both counts (eco/eco2/adapting_frames.py).
ECO2_COMPARE_BUILDS := $(foreach lanes,16 8,$(ECO2_BENCH)/eco1_lanes$(lanes) $(ECO2_BENCH)/eco2_lanes$(lanes))
eco2-adapting-frames: $(ECO1_DESIGN) $(ECO2_DESIGN)
	@$(call eco2_wall, status=0; \
		$(PYTHON) -B eco/eco2/adapting_frames.py --lanes 16 --out $(ECO2_BENCH) --jobs 2 || status=1; \
		$(PYTHON) -B eco/eco2/adapting_frames.py --lanes 8 --out $(ECO2_BENCH) --jobs 2 || status=1; \
		exit $$status, $(ECO2_COMPARE_BUILDS))

# Bad inputs, which the comparison must fail on: a bench copy whose restore_ctrl writes nothing,
# run on the ECO 2 RTL, and the release 1.1 runs with the READBACK rule checked, which that RTL
# breaks (the second call reuses both builds of the first; queued_config has no mic fault). Then
# the logs of backpressure at 16 lanes, cut to their header and count lines with grep, which
# pass as they are, but fail once backpressure is not taken as a test whose packets follow the
# acceptance cycle, and once a mic fault is not followed by adaptation.
ECO2_PARTED_LOGS := tests/cases/eco2_backpressure_1_1.log tests/cases/eco2_backpressure_1_2.log
ECO2_LOG_COMPARE = $(PYTHON) -B eco/eco2/adapting_frames.py --lanes 16 --out $(ECO2_BENCH_FAULT) --logs
ECO2_NO_RESTORE := $(ECO2_BENCH_FAULT)/no_restore
ECO2_NO_RESTORE_SED := /^  task automatic restore_ctrl();$$/,/^  endtask$$/{/send_reg_write/d}
ECO2_FAULT_TESTS := back_to_back,malformed_frames
ECO2_FAULT_COMPARE = $(PYTHON) -B eco/eco2/adapting_frames.py --lanes 16 --out $(ECO2_BENCH_FAULT) \
	--new-bench $(ECO2_NO_RESTORE)/tb --new-name no_restore --jobs 2
eco2-adapting-frames-fault: $(ECO1_DESIGN) $(ECO2_DESIGN)
	@$(call eco2_wall, mkdir -p $(ECO2_NO_RESTORE)/tb && \
		cp $(ECO2_SRC)/tb/anc_reference_pkg.sv $(ECO2_NO_RESTORE)/tb/ && \
		sed '$(ECO2_NO_RESTORE_SED)' $(ECO2_SRC)/tb/anc_engine_tb.sv > $(ECO2_NO_RESTORE)/tb/anc_engine_tb.sv && \
		! cmp -s $(ECO2_SRC)/tb/anc_engine_tb.sv $(ECO2_NO_RESTORE)/tb/anc_engine_tb.sv && \
		{ ! $(ECO2_FAULT_COMPARE) --tests $(ECO2_FAULT_TESTS) > $(ECO2_BENCH_FAULT)/no_restore.log 2>&1; } && \
		grep "^FAIL" $(ECO2_BENCH_FAULT)/no_restore.log && \
		grep -q "^FAIL back_to_back: .*(17 adapting frames under 1.1. 11 under 1.2)" $(ECO2_BENCH_FAULT)/no_restore.log && \
		grep -q "^FAIL malformed_frames: .*(20 adapting frames under 1.1. 8 under 1.2)" $(ECO2_BENCH_FAULT)/no_restore.log && \
		{ ! $(ECO2_FAULT_COMPARE) --tests queued_config --old-plusargs +trace_headers > $(ECO2_BENCH_FAULT)/rule.log 2>&1; } && \
		grep "^FAIL" $(ECO2_BENCH_FAULT)/rule.log && \
		grep -q "^FAIL bench 1.1 +test=queued_config +trace_headers at 16 lanes: .*READBACK header .* accepted while 1 replies are not sent" \
			$(ECO2_BENCH_FAULT)/rule.log && \
		$(ECO2_LOG_COMPARE) $(ECO2_PARTED_LOGS) > $(ECO2_BENCH_FAULT)/parted.log 2>&1 && \
		{ ! $(ECO2_LOG_COMPARE) $(ECO2_PARTED_LOGS) --cycle-draws "" > $(ECO2_BENCH_FAULT)/cycle_draws.log 2>&1; } && \
		{ ! $(ECO2_LOG_COMPARE) tests/cases/eco2_backpressure_1_1.log tests/cases/eco2_backpressure_1_2_no_adaptation.log \
			> $(ECO2_BENCH_FAULT)/no_adaptation.log 2>&1; } && \
		grep -h "^FAIL backpressure" $(ECO2_BENCH_FAULT)/cycle_draws.log $(ECO2_BENCH_FAULT)/no_adaptation.log && \
		grep -q "^FAIL backpressure: its packets do not follow the acceptance cycle" $(ECO2_BENCH_FAULT)/cycle_draws.log && \
		grep -q "^FAIL backpressure: under 1.2 1 mic faults not followed by adaptation" $(ECO2_BENCH_FAULT)/no_adaptation.log && \
		echo "eco2-adapting-frames-fault: the count differences and the failing run were found and so were both faults of a parted test", \
		$(ECO2_BENCH_FAULT))

# Mutants of the new logic, each of which readback_pair must catch. Reading the decode cycle
# from reply_immediate in place of reply_request is not visible at the ports, since a memory
# READBACK holds the header through starts_work in that cycle, so it must survive; its proof
# is eco2-mutant-proofs.
ECO2_NEW_LOGIC_MUTANTS := tests/cases/eco2_mutant_no_request.patch tests/cases/eco2_mutant_or.patch \
	tests/cases/eco2_mutant_every_header.patch tests/cases/eco2_mutant_all_types.patch
eco2-new-logic-mutants: $(ECO2_DESIGN)
	@$(call eco2_wall, $(PYTHON) -B eco/eco2/new_logic_mutants.py --out $(ECO2_BENCH)/mutants $(ECO2_NEW_LOGIC_MUTANTS) \
		--survivor tests/cases/eco2_mutant_immediate.patch --jobs 2, $(ECO2_BENCH)/mutants)

# The surviving mutant proved equal to the ECO 2 RTL at the ingress's ports, and the release 1.1
# logic found different (tests/formal/mutant_proofs.py, group eco2)
eco2-mutant-proofs: $(ECO2_DESIGN)
	@$(call eco2_wall, python3 tests/formal/mutant_proofs.py --out $(ECO2)/formal -j 2 --group eco2)

# Coverage and mutants are left to make signoff, whose whole run of this configuration makes
# them. ECO 2's RTL is frozen and its bench locked, and CI needs the time for the speed grade.
ECO2_SIGNOFF_CHECKS := lock,design,bench
eco2-signoff-bench: $(ECO2_DESIGN)
	@$(call eco2_wall, signoff run signoff/$(DESIGN_TOP)_eco2.toml --only $(ECO2_SIGNOFF_CHECKS) -j 4 \
		--out build/signoff_eco2_bench)

# readback_pair passes on the ECO 2 RTL and fails on that of release 1.1, whose fault it shows
eco2-readback-pair: $(ECO1_DESIGN) $(ECO2_DESIGN)
	@$(call eco2_wall, $(PYTHON) -B eco/eco1/bench_run.py +test=readback_pair --design $(ECO2_DESIGN) --bench $(ECO2_SRC)/tb \
			--builds $(ECO2_BENCH)/readback_pair --jobs 2 && \
		mkdir -p $(ECO2_BENCH_RELEASE) && \
		{ ! $(PYTHON) -B eco/eco1/bench_run.py +test=readback_pair --design $(ECO1_DESIGN) --bench $(ECO2_SRC)/tb \
			--builds $(ECO2_BENCH_RELEASE) --jobs 2 > $(ECO2_BENCH_RELEASE)/readback_pair.txt 2>&1; } && \
		cat $(ECO2_BENCH_RELEASE)/readback_pair.txt && \
		grep -q "^FAIL +test=readback_pair at 16 lanes: BENCH FAIL cycle [0-9]*: READBACK header .* accepted while 1 replies are not sent" \
			$(ECO2_BENCH_RELEASE)/readback_pair.txt && \
		echo "eco2-readback-pair: passes on ECO 2 and fails on release 1.1", $(ECO2_BENCH)/readback_pair $(ECO2_BENCH_RELEASE))
