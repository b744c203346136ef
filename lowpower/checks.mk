# INSERTION DELAY
# The chip balances its registers that face the block to clk_core plus the block's mean register
# insertion delay, so the low-power tree keeps release 1.2's within 0.1 ns at both corners on
# sign-off's corner RC (doc/integration.rst, Clock). The memories keep release 1.2's lead window
# at the slow corner, flow/config.mk's SRAM_LEAD_MIN to SRAM_LEAD_MAX.
LP_INSERTION_SLOW_NS := 2.041
LP_INSERTION_FAST_NS := 0.938
LP_INSERTION_TOLERANCE_NS := 0.1
lp_insertion = python3 -B lowpower/insertion.py --slow $(1) --fast $(2) \
	--slow-mean $(LP_INSERTION_SLOW_NS) --fast-mean $(LP_INSERTION_FAST_NS) --tolerance $(LP_INSERTION_TOLERANCE_NS) \
	--lead-min $(SRAM_LEAD_MIN) --lead-max $(SRAM_LEAD_MAX)

.PHONY: lp-insertion lp-insertion-fault
lp-insertion: $(LP_INPUTS) lowpower/insertion.py
	+$(MAKE) --no-print-directory lp-reports
	$(call lp_insertion,$(LP)/reports/func_slow_corner_rc.txt,$(LP)/reports/func_fast_corner_rc.txt)

# Release 1.0's figures with the slow mean moved by 0.2 ns must fail at that figure alone, and the
# same file without the figure must fail too.
LP_INSERTION_FAULT := $(LP)/insertion_fault
lp-insertion-fault: lowpower/insertion.py tests/cases/lp_insertion_slow_late.txt tests/cases/lp_insertion_fast.txt
	rm -rf $(LP_INSERTION_FAULT)
	mkdir -p $(LP_INSERTION_FAULT)
	! $(call lp_insertion,tests/cases/lp_insertion_slow_late.txt,tests/cases/lp_insertion_fast.txt) \
		> $(LP_INSERTION_FAULT)/moved.log 2>&1
	cat $(LP_INSERTION_FAULT)/moved.log
	grep -q "^FAIL insertion: register insertion mean 2.241 ns at slow, release 1.2 2.041 ns, +0.200 ns" \
		$(LP_INSERTION_FAULT)/moved.log
	test "$$(grep -c '^FAIL' $(LP_INSERTION_FAULT)/moved.log)" -eq 1
	grep -v "^register_insertion_mean_ns " tests/cases/lp_insertion_slow_late.txt > $(LP_INSERTION_FAULT)/no_mean.txt
	! $(call lp_insertion,$(LP_INSERTION_FAULT)/no_mean.txt,tests/cases/lp_insertion_fast.txt) \
		> $(LP_INSERTION_FAULT)/missing.log 2>&1
	cat $(LP_INSERTION_FAULT)/missing.log
	grep -q "^FAIL insertion: .*no_mean.txt: no figure register_insertion_mean_ns" $(LP_INSERTION_FAULT)/missing.log
	@echo "lp-insertion-fault: the moved mean and the missing figure were found"
