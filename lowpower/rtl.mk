# LOW-POWER RTL (RELEASE 3.0)
# Release 1.2's function with leaf clock gates on the data registers of the ingress, the sequencer
# and the egress, on each lane's control pipeline, and one gate for the spare flip-flops. The
# patches go into a copy of ECO 2's patched sources, so that make still rebuilds releases 1.0 to
# 2.0 unchanged.
LP := build/anc_engine_lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))
LP_DESIGN := $(LP)/design.json
LP_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_CONSTRAINTS := $(LP_SRC)/constraints

.PHONY: lp-src lp-port-trace lp-port-trace-fault

# PATCHED SOURCES
lp-src: $(LP_DESIGN)

$(LP_DESIGN): $(ECO2_DESIGN) $(LP_PATCHES) eco/eco1/design_json.py
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO2_SRC)/. $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1/design_json.py $(LP_SRC)/design.json $(LP_SRC) > $@

# PORT TRACE
# Every port in every cycle of every bench run, on release 1.2's sources and on the patched ones;
# any difference fails (lowpower/port_trace.py).
LP_TRACE := build/lp_rtl/port_trace
LP_TRACE_JOBS := 4
lp-port-trace: $(ECO2_DESIGN) $(LP_DESIGN) lowpower/port_trace.py tests/port_monitor.sv
	$(PYTHON) -B lowpower/port_trace.py --old $(ECO2_DESIGN) --new $(LP_DESIGN) --lanes 16 8 \
		--out $(LP_TRACE) --jobs $(LP_TRACE_JOBS)

# The registers that the patch puts behind gates, by their names in both designs, compared in
# the same way at 16 lanes, for which tests/register_monitor.sv names the lanes.
LP_REGISTER_TRACE := build/lp_rtl/register_trace
.PHONY: lp-register-trace
lp-register-trace: $(ECO2_DESIGN) $(LP_DESIGN) lowpower/port_trace.py tests/register_monitor.sv
	$(PYTHON) -B lowpower/port_trace.py --old $(ECO2_DESIGN) --new $(LP_DESIGN) --lanes 16 \
		--monitor tests/register_monitor.sv --plusarg register_trace --out $(LP_REGISTER_TRACE) --jobs $(LP_TRACE_JOBS)

# The comparison must fail on a copy of the patch whose egress data gate has lost the term of a
# new header, so that the header of a packet that follows an idle output never reaches the data.
LP_TRACE_FAULT := build/lp_rtl/port_trace_fault
LP_FAULT_PATCH := tests/cases/lp_rtl_no_header_load.patch
lp-port-trace-fault: $(ECO2_DESIGN) $(LP_FAULT_PATCH) lowpower/port_trace.py tests/port_monitor.sv
	rm -rf $(LP_TRACE_FAULT)/src
	mkdir -p $(LP_TRACE_FAULT)/src
	cp -r $(ECO2_SRC)/. $(LP_TRACE_FAULT)/src/
	patch -d $(LP_TRACE_FAULT)/src -p1 --no-backup-if-mismatch < $(LP_FAULT_PATCH)
	python3 eco/eco1/design_json.py $(LP_TRACE_FAULT)/src/design.json $(LP_TRACE_FAULT)/src > $(LP_TRACE_FAULT)/design.json
	! $(PYTHON) -B lowpower/port_trace.py --old $(ECO2_DESIGN) --new $(LP_TRACE_FAULT)/design.json --lanes 16 \
		--tests workload --out $(LP_TRACE_FAULT) --jobs $(LP_TRACE_JOBS) > $(LP_TRACE_FAULT)/compare.log 2>&1
	cat $(LP_TRACE_FAULT)/compare.log
	grep -q "^FAIL test=workload at 16 lanes: traces part at cycle [0-9]*, m_axis_tdata" $(LP_TRACE_FAULT)/compare.log
	@echo "lp-port-trace-fault: the dropped enable term was found at the ports"

# GATE DUTY
# Enable duty of each new gate over the workload's power window, and the clock power that the
# gates save by the figures of release 1.2's power breakdown (lowpower/gate_duty.py), from a
# synthesis of the patched sources in the folder of the run.
LP_DUTY := build/lp_rtl/gate_duty
.PHONY: lp-gate-duty
lp-gate-duty: $(LP_DESIGN) $(ECO2_SYNTH) lowpower/gate_duty.py lowpower/free_flops.py tests/gate_duty.sv
	mkdir -p $(LP_DUTY)/synth
	$(MAKE) --no-print-directory SYNTH_DIR=$(LP_DUTY)/synth DESIGN_FILES="$(LP_DESIGN_FILES)" \
		FUNC_SDC=$(LP_CONSTRAINTS)/func.sdc $(LP_DUTY)/synth/$(DESIGN_TOP).v
	python3 lowpower/free_flops.py $(LP_DUTY)/synth/$(DESIGN_TOP).v
	$(PYTHON) -B lowpower/gate_duty.py --design $(LP_DESIGN) --netlist $(LP_DUTY)/synth/$(DESIGN_TOP).v \
		--base-netlist $(ECO2_SYNTH) --out $(LP_DUTY) --jobs 4

# GATE ENABLES, PROVED
# Every changed module of the patched RTL against release 1.2's in mode func, with a gate
# standing for the enable that release 1.2's register had (at 16 and 8 lanes where a module has
# LANES), then the top's wiring with every submodule cut at its pins (lowpower/top_wiring_proof.py,
# by the open synthesis suite's Python). Together: the patched design equals release 1.2's in mode
# func, from corresponding states, with the memories at their pins.
LP_GATE_EQUIV := build/lp_rtl/gate_equiv
LP_TOP_PROOF = yosys -Q -y lowpower/top_wiring_proof.py
.PHONY: lp-gate-equiv lp-gate-equiv-fault
lp-gate-equiv: $(ECO2_DESIGN) $(LP_DESIGN) tools/lp_gate_equiv.sh lowpower/top_wiring_proof.py
	$(LP_GATE_EQUIV_RUN) $(LP_GATE_EQUIV)/modules $(ECO2_SRC) $(LP_SRC)
	for lanes in 16 8; do \
		PROOF_OLD_DESIGN=$(ECO2_DESIGN) PROOF_NEW_DESIGN=$(LP_DESIGN) PROOF_WORK=$(LP_GATE_EQUIV)/top_$$lanes \
		PROOF_LANES=$$lanes $(LP_TOP_PROOF) > $(LP_GATE_EQUIV)/top_$$lanes.log 2>&1 \
		|| { tail -n 20 $(LP_GATE_EQUIV)/top_$$lanes.log; exit 1; }; \
		grep "^top-wiring:" $(LP_GATE_EQUIV)/top_$$lanes.log; \
	done

# Both parts must fail on a bad input: the module proof on the patch whose egress data gate has
# lost the term of a new header (as lp-port-trace-fault), the top's on a copy of the patched
# sources whose ingress gates take test_mode for scan_en.
LP_GATE_EQUIV_FAULT := build/lp_rtl/gate_equiv_fault
LP_TOP_FAULT_PATCH := tests/cases/lp_top_ing_scan_en_test_mode.patch
lp-gate-equiv-fault: $(ECO2_DESIGN) $(LP_DESIGN) $(LP_FAULT_PATCH) $(LP_TOP_FAULT_PATCH) tools/lp_gate_equiv.sh \
		lowpower/top_wiring_proof.py
	rm -rf $(LP_GATE_EQUIV_FAULT)
	mkdir -p $(LP_GATE_EQUIV_FAULT)/header/src $(LP_GATE_EQUIV_FAULT)/top/src
	cp -r $(ECO2_SRC)/. $(LP_GATE_EQUIV_FAULT)/header/src/
	patch -d $(LP_GATE_EQUIV_FAULT)/header/src -p1 --no-backup-if-mismatch < $(LP_FAULT_PATCH)
	! $(LP_GATE_EQUIV_RUN) $(LP_GATE_EQUIV_FAULT)/header/work $(ECO2_SRC) $(LP_GATE_EQUIV_FAULT)/header/src \
		> $(LP_GATE_EQUIV_FAULT)/header.log 2>&1
	cat $(LP_GATE_EQUIV_FAULT)/header.log
	grep -q "^egr_stream: eqcheck exit 1, Verdict: NOT-EQUIVALENT (exit 1)" $(LP_GATE_EQUIV_FAULT)/header.log
	cp -r $(LP_SRC)/. $(LP_GATE_EQUIV_FAULT)/top/src/
	patch -d $(LP_GATE_EQUIV_FAULT)/top/src -p1 --no-backup-if-mismatch < $(LP_TOP_FAULT_PATCH)
	python3 eco/eco1/design_json.py $(LP_GATE_EQUIV_FAULT)/top/src/design.json $(LP_GATE_EQUIV_FAULT)/top/src \
		> $(LP_GATE_EQUIV_FAULT)/top/design.json
	! PROOF_OLD_DESIGN=$(ECO2_DESIGN) PROOF_NEW_DESIGN=$(LP_GATE_EQUIV_FAULT)/top/design.json \
		PROOF_WORK=$(LP_GATE_EQUIV_FAULT)/top/work PROOF_LANES=16 $(LP_TOP_PROOF) > $(LP_GATE_EQUIV_FAULT)/top.log 2>&1
	grep "unproven \$$equiv cells in 'equiv_status -assert'" $(LP_GATE_EQUIV_FAULT)/top.log
	grep -q "^top-wiring: gate: 1 clock gates" $(LP_GATE_EQUIV_FAULT)/top.log
	@echo "lp-gate-equiv-fault: the dropped header term and the ingress gates on test_mode were both found"
