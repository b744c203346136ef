# PROJECT CHECKS
# The scan flush and the equivalence check read the newest stitched layout database; each
# check also runs a fault case that it must find.
include tools/checks.mk

.PHONY: scan-flush xcheck equiv equiv-fault

CHECKS := build/checks
KIT_CELLS := $(KIT)/sg13g2_stdcell/verilog
KIT_SRAMS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACRO_CELLS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

# Chosen when the recipe runs, since the flow may have just written it
NEWEST_DB = $$(ls -t $(LAYOUT)/[3-9]_*.odb 2>/dev/null | head -n 1)

# SCAN FLUSH
# A pattern through every chain of the netlist written from the database; then the same
# flush on a copy with chain SCAN_CUT_CHAIN cut, which must fail on that chain alone.
SCAN_DIR := $(CHECKS)/scan
SCAN_CUT_CHAIN := 5

scan-flush: SIM_TOP := scan_flush_tb
scan-flush: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(SCAN_DIR)/cells.v
scan-flush: SIM_INCLUDE := $(SCAN_DIR)
scan-flush: $(LAYOUT)/3_place.def tests/scan/trace_chains.tcl tests/scan/scan_flush_tb.sv tests/cases/scan_cut_chain.tcl
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)/cut
	db=$(NEWEST_DB); echo "scan flush of $$db"; \
	CHECK_DB=$$db CHECK_DIR=$(SCAN_DIR) $(CHECK_LAYOUT_RUN) tests/scan/trace_chains.tcl > $(SCAN_DIR)/trace.log 2>&1 \
		|| (grep -E "FAIL|rror" $(SCAN_DIR)/trace.log; exit 1)
	grep -E "^chain" $(SCAN_DIR)/trace.log

# Zero-delay clock trees and clock gates leave the order of flip-flop updates within one
# edge to the simulator; a 1 ns clock-to-output delay in a copy of the kit's models fixes it.
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #1 (Q, int_fwire_IQ);/' \
		-e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #1 (int_fwire_IQN, int_fwire_IQ);/' \
		$(KIT_CELLS)/sg13g2_stdcell.v > $(SCAN_DIR)/cells.v
	test $$(grep -c "#1 (Q\|#1 (int_fwire_IQN" $(SCAN_DIR)/cells.v) -gt 0

	$(CHECK_SIM) $(KIT_SRAMS) $(SCAN_DIR)/netlist.v tests/scan/scan_flush_tb.sv > $(SCAN_DIR)/flush.log 2>&1; \
		echo $$? > $(SCAN_DIR)/flush.status

# FAULT CASE
	tclsh tests/cases/scan_cut_chain.tcl $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chain_members.txt $(SCAN_CUT_CHAIN) \
		$(SCAN_DIR)/cut/netlist.v
	! $(CHECK_SIM) $(KIT_SRAMS) $(SCAN_DIR)/cut/netlist.v tests/scan/scan_flush_tb.sv > $(SCAN_DIR)/cut/flush.log 2>&1
	grep "^FAIL shift chain" $(SCAN_DIR)/cut/flush.log
	grep -q "^FAIL shift chain $(SCAN_CUT_CHAIN):" $(SCAN_DIR)/cut/flush.log
	test $$(grep -c "^FAIL shift chain" $(SCAN_DIR)/cut/flush.log) -eq 1
	@echo "scan flush: the cut chain $(SCAN_CUT_CHAIN) was found"

	grep -E "^(PASS|FAIL)|run: wall" $(SCAN_DIR)/flush.log
	test "$$(cat $(SCAN_DIR)/flush.status)" -eq 0
	grep -q "^SCAN FLUSH PASS" $(SCAN_DIR)/flush.log

# FOUR-STATE RUN
# The RTL from an unknown start through a clear, loads, a frame and readbacks; then a copy of
# the RTL with the patch of a lost reset, which must show an unknown control output.
XCHECK_DIR := $(CHECKS)/xcheck
XCHECK_FAULT := tests/cases/xcheck_at_header_reset.patch

xcheck: SIM_TOP := xcheck_tb
xcheck: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v
xcheck: $(DESIGN_FILES) tests/xcheck/xcheck_tb.sv $(XCHECK_FAULT)
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)/fault

	$(CHECK_SIM) $(KIT_SRAMS) $(DESIGN_FILES) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1; \
		echo $$? > $(XCHECK_DIR)/xcheck.status

# FAULT CASE
	cp --parents $(DESIGN_FILES) $(XCHECK_DIR)/fault/
	patch -s -d $(XCHECK_DIR)/fault -p1 < $(XCHECK_FAULT)
	! $(CHECK_SIM) $(KIT_SRAMS) $(addprefix $(XCHECK_DIR)/fault/,$(DESIGN_FILES)) tests/xcheck/xcheck_tb.sv \
		> $(XCHECK_DIR)/fault/xcheck.log 2>&1
	grep -m 3 "^FAIL cycle" $(XCHECK_DIR)/fault/xcheck.log
	@echo "xcheck: the lost reset was found"

	grep -E "^(PASS|FAIL|egress)|run: wall" $(XCHECK_DIR)/xcheck.log
	test "$$(cat $(XCHECK_DIR)/xcheck.status)" -eq 0
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# EQUIVALENCE
# The newest layout netlist against the RTL, scan held off and the scan outputs left out.
EQUIV_DIR := $(CHECKS)/equiv

equiv: $(LAYOUT)/3_place.def $(DESIGN_FILES) tests/equiv/functional_netlist.tcl tools/equiv.sh
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	db=$(NEWEST_DB); echo "equivalence of $$db"; \
	CHECK_DB=$$db CHECK_NETLIST=$(EQUIV_DIR)/netlist.v $(CHECK_LAYOUT_RUN) tests/equiv/functional_netlist.tcl \
		> $(EQUIV_DIR)/netlist.log 2>&1 || (tail -5 $(EQUIV_DIR)/netlist.log; exit 1)
	$(EQUIV_RUN) $(EQUIV_DIR)/run $(EQUIV_DIR)/netlist.v

# A copy of that netlist with two output register bits fed each other's data must fail.
equiv-fault: $(LAYOUT)/3_place.def $(DESIGN_FILES) tests/equiv/functional_netlist.tcl tools/equiv.sh tests/cases/equiv_swap_data.tcl
	rm -rf $(EQUIV_DIR)_fault
	mkdir -p $(EQUIV_DIR)_fault
	db=$(NEWEST_DB); echo "equivalence fault case on $$db"; \
	CHECK_DB=$$db CHECK_NETLIST=$(EQUIV_DIR)_fault/good.v $(CHECK_LAYOUT_RUN) tests/equiv/functional_netlist.tcl \
		> $(EQUIV_DIR)_fault/netlist.log 2>&1 || (tail -5 $(EQUIV_DIR)_fault/netlist.log; exit 1)
	tclsh tests/cases/equiv_swap_data.tcl $(EQUIV_DIR)_fault/good.v $(EQUIV_DIR)_fault/netlist.v
	$(EQUIV_RUN) $(EQUIV_DIR)_fault/run $(EQUIV_DIR)_fault/netlist.v; test $$? -eq 1
	@echo "equiv: the swapped data inputs were found not equivalent"
