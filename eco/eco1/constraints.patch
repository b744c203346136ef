--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -14,8 +14,8 @@
 set_timing_derate -late 1.05 -net_delay
 
 # MODE
-# Shift mode selects the scan input of every flip-flop and opens every clock gate.
-set_case_analysis 1 [get_ports scan_en]
+# scan_en is not held. Both of its edges are timed from the tester's budget to every scan
+# flip-flop and clock gate, and the capture paths are timed at the shift clock as well.
 # Test mode bypasses the reset synchronizer, so the tester drives the flip-flops' clears directly.
 set_case_analysis 1 [get_ports test_mode]
 
