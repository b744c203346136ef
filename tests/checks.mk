# PROJECT CHECKS
# The scan flush, the four-state runs and the equivalence check. Those on a netlist read the
# newest stitched layout database. Each check also runs a fault case that it must find.
include tools/checks.mk

.PHONY: scan-flush xcheck xcheck-netlist equiv equiv-fault

CHECKS := build/checks
KIT_CELLS := $(KIT)/sg13g2_stdcell/verilog
KIT_SRAMS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACRO_CELLS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

# NETLIST
# The database is chosen when the recipe runs, since the flow may have just written it.
# $(call write_netlist,FOLDER,REMOVE_SCAN_OUTPUTS) leaves FOLDER/netlist.v and FOLDER/database.txt.
NEWEST_DB = $$(ls -t $(LAYOUT)/[3-9]_*.odb 2>/dev/null | head -n 1)
write_netlist = db=$(NEWEST_DB); echo "netlist of $$db"; echo "$$db" > $(1)/database.txt; \
	CHECK_DB=$$db CHECK_NETLIST=$(1)/netlist.v REMOVE_SCAN_OUTPUTS=$(2) $(CHECK_LAYOUT_RUN) tests/write_netlist.tcl \
		> $(1)/netlist.log 2>&1 || (tail -n 5 $(1)/netlist.log; exit 1)

# Zero-delay clock trees and clock gates leave the order of flip-flop updates within one edge
# to the simulator; a 1 ns clock-to-output delay in a copy of the kit's models fixes it.
DELAYED_CELLS := $(CHECKS)/cells/sg13g2_stdcell.v

$(DELAYED_CELLS): $(KIT_CELLS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #1 (Q, int_fwire_IQ);/' \
		-e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #1 (int_fwire_IQN, int_fwire_IQ);/' $< > $@.tmp
	test $$(grep -c "#1 (Q\|#1 (int_fwire_IQN" $@.tmp) -gt 0
	mv $@.tmp $@

# SCAN FLUSH
# A pattern through every chain of the netlist; then the same flush on a copy with chain
# SCAN_CUT_CHAIN cut, which must fail on that chain alone.
SCAN_DIR := $(CHECKS)/scan
SCAN_CUT_CHAIN := 5

scan-flush: SIM_TOP := scan_flush_tb
scan-flush: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(DELAYED_CELLS)
scan-flush: SIM_INCLUDE := $(SCAN_DIR)
scan-flush: $(LAYOUT)/3_place.def $(DELAYED_CELLS) tests/write_netlist.tcl tests/scan/trace_chains.tcl \
		tests/scan/scan_flush_tb.sv tests/cases/scan_cut_chain.tcl tests/cases/tie_pin.tcl
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)/cut
	$(call write_netlist,$(SCAN_DIR),0)
	CHECK_DB=$$(cat $(SCAN_DIR)/database.txt) CHECK_DIR=$(SCAN_DIR) $(CHECK_LAYOUT_RUN) tests/scan/trace_chains.tcl \
		> $(SCAN_DIR)/trace.log 2>&1 || (grep -E "FAIL|rror" $(SCAN_DIR)/trace.log; exit 1)
	grep -E "^chain" $(SCAN_DIR)/trace.log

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

# FOUR-STATE RUN OF THE RTL
# From an unknown start through a clear, loads, a frame and readbacks; then a copy of the RTL
# with the patch of a lost reset, which must show an unknown control output.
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

# FOUR-STATE RUN OF THE NETLIST
# The same run on the layout's netlist, where an unknown condition is not taken as false as an
# RTL if statement takes it. The fault case leaves the anti-noise buffer's valid flag without
# reset, which the RTL run shows only as a missing packet.
XNETLIST_DIR := $(CHECKS)/xcheck_netlist
XNETLIST_FAULT := u_egr.anti_valid

xcheck-netlist: SIM_TOP := xcheck_tb
xcheck-netlist: SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(DELAYED_CELLS)
xcheck-netlist: $(LAYOUT)/3_place.def $(DELAYED_CELLS) tests/write_netlist.tcl tests/xcheck/xcheck_tb.sv \
		tests/cases/tie_pin.tcl
	rm -rf $(XNETLIST_DIR)
	mkdir -p $(XNETLIST_DIR)/fault
	$(call write_netlist,$(XNETLIST_DIR),0)
	$(CHECK_SIM) $(KIT_SRAMS) $(XNETLIST_DIR)/netlist.v tests/xcheck/xcheck_tb.sv > $(XNETLIST_DIR)/xcheck.log 2>&1; \
		echo $$? > $(XNETLIST_DIR)/xcheck.status

# FAULT CASE
	tclsh tests/cases/tie_pin.tcl $(XNETLIST_DIR)/netlist.v $(XNETLIST_FAULT) RESET_B "1'b1" $(XNETLIST_DIR)/fault/netlist.v
	! $(CHECK_SIM) $(KIT_SRAMS) $(XNETLIST_DIR)/fault/netlist.v tests/xcheck/xcheck_tb.sv > $(XNETLIST_DIR)/fault/xcheck.log 2>&1
	grep -m 3 "^FAIL cycle" $(XNETLIST_DIR)/fault/xcheck.log
	@echo "xcheck-netlist: the lost reset of $(XNETLIST_FAULT) was found"

	grep -E "^(PASS|FAIL|egress)|run: wall" $(XNETLIST_DIR)/xcheck.log
	test "$$(cat $(XNETLIST_DIR)/xcheck.status)" -eq 0
	grep -q "^XCHECK PASS" $(XNETLIST_DIR)/xcheck.log

# EQUIVALENCE
# The layout's netlist against the RTL, scan held off and the scan outputs left out.
EQUIV_DIR := $(CHECKS)/equiv

equiv: $(LAYOUT)/3_place.def $(DESIGN_FILES) tests/write_netlist.tcl tools/equiv.sh
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	$(call write_netlist,$(EQUIV_DIR),1)
	@newer=$$(find $(DESIGN_FILES) -newer $$(cat $(EQUIV_DIR)/database.txt)); \
		if [ -n "$$newer" ]; then echo "note: the RTL changed after the database was written: $$newer"; fi
	$(EQUIV_RUN) $(EQUIV_DIR)/run $(EQUIV_DIR)/netlist.v

# A copy of that netlist in which two output register bits take each other's data must fail.
equiv-fault: $(LAYOUT)/3_place.def $(DESIGN_FILES) tests/write_netlist.tcl tools/equiv.sh tests/cases/equiv_swap_data.tcl
	rm -rf $(EQUIV_DIR)_fault
	mkdir -p $(EQUIV_DIR)_fault
	$(call write_netlist,$(EQUIV_DIR)_fault,1)
	tclsh tests/cases/equiv_swap_data.tcl $(EQUIV_DIR)_fault/netlist.v $(EQUIV_DIR)_fault/swapped.v
	$(EQUIV_RUN) $(EQUIV_DIR)_fault/run $(EQUIV_DIR)_fault/swapped.v; test $$? -eq 1
	@echo "equiv: the swapped data inputs were found not equivalent"
