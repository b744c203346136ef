===========
Release 1.1
===========

Release 1.1 of anc_engine is commit 352cb27: release 1.0 with ECO 1, a metal-only change in which
a committed FRAME with missing mic beats also clears CTRL.adapt_en (doc/plan.rst, ECO 1). It was
built and signed off from a clean clone of that commit, in a folder of its own, with nothing
taken from earlier builds.

Commands
========

::

    git clone <repository> anc_engine && cd anc_engine
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` built synthesis and the release 1.0 layout to GDS (8 threads), ran ``signoff
run signoff/anc_engine.toml --release`` and every project check of the release, then ``make
eco1-signoff``: the patched sources, their synthesis, the ECO layout (the release DEF held to
its digest, the spare connected, the patch nets routed and spliced), ``signoff run
signoff/anc_engine_eco1.toml --release`` and every project check of ECO 1.

======================================================== ========== ================================
Step                                                     Time       Result
======================================================== ========== ================================
Synthesis and layout to GDS (release 1.0)                about 2    0 router markers; DEF digest
                                                         min        b7459f29..., as recorded
``signoff run signoff/anc_engine.toml --release``        about 18   SIGNOFF PASS, 30 checks
                                                         min
Release project checks (reports to mutant-proofs-14)     about 19   all PASS
                                                         min
ECO 1 sources, synthesis and layout to GDS               under 1
                                                         min
``signoff run signoff/anc_engine_eco1.toml --release``   about 19   SIGNOFF PASS, 31 checks
                                                         min
ECO 1 project checks                                     about 9    16 PASS, 2 OPEN (listed)
                                                         min
======================================================== ========== ================================

The whole run took 3,986 s (66 min) with a peak of 12.2 GB, and ``make signoff`` exited 0. The
times come from the files' times in the build folder and from the logs.

Verdicts
========

Release 1.0::

    PASS  slack        42 of 42 items passed, 269 s
    PASS  rtl          7 of 7 items passed, 911 s
    PASS  lvs          12 of 12 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1090 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO 1::

    PASS  equiv        6 of 6 items passed, 261 s
    PASS  frozen       13 of 13 items passed, 632 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 1126 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anc_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` kept ports, pins, pin order, outline, placement, base layers and clock tree with 0
changes, and Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 with 0 changes. Its figures:
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5. The changed
masks are Metal1, Via1, Metal2, Via2 and Metal3. ``record`` held both configurations' figures to
runs/signoff.csv. Both DRC runs used the kit's main rules; the extra rules and the density rules
are not part of either configuration.

Project checks of ECO 1::

    PASS eco1-patch-timing
    PASS eco1-scan-enable
    PASS eco1-scan-enable-faults
    PASS eco1-check-views
    OPEN eco1-views-correlation (build/signoff_eco1-views-correlation.log; signoff/pending)
    PASS eco1-pin-table
    PASS eco1-pin-table-faults
    PASS eco1-equiv
    PASS eco1-equiv-fault
    PASS eco1-xcheck
    PASS eco1-xcheck-netlist
    PASS eco1-scan-flush
    PASS eco1-model-test
    PASS eco1-adapting-frames
    PASS eco1-adapting-frames-fault
    PASS eco1-new-logic-mutants
    PASS eco1-mutant-proofs
    OPEN eco1-readback-pair (build/signoff_eco1-readback-pair.log; signoff/pending)

The two open checks are the rows of signoff/pending: the shift models' ``scan_en`` hold, 84.8 ps
(slow) and 53.9 ps (fast) above flat timing (runs/scan_enable.rst), and the READBACK reply that a
second READBACK replaces, a fault of release 1.0 that ECO 1 keeps (runs/eco1_bench.rst).

Worst paths
===========

============================ ========== ==========================================================
Check                        Slack      Path
============================ ========== ==========================================================
Setup, func, slow, 1.0       +0.545 ns  ``u_hist.req_load$_DFF_PN0_/Q`` to
                                        ``u_tapwrite.gen_bank[0].u_low_gate.u_cell/GATE``
Setup, func, slow, ECO 1     +0.545 ns  the same path (+0.544605 against +0.545101 ns)
Hold, func, fast, both       +0.075 ns  ``u_orf.gen_entry[18].entry_q[27]$_DFF_P_/Q_N`` to
                                        ``u_orf.gen_read[1].select_q[1]$_DFF_P_/SCD``
Setup, shift, slow, ECO 1    +25.483 ns ``scan_en`` to ``u_orf.gen_entry[29].u_entry_gate.u_cell/SCE``
Hold, shift, fast, ECO 1     +0.075 ns  the func hold path above; ``scan_en`` hold is +0.550 ns
============================ ========== ==========================================================

The slacks come from ``timing/*/*/sta.tsv`` of both sign-off runs. The setup path of ECO 1 is
0.5 ps worse than the release's; ECO 1 changes no wire of that path, and sign-off's extraction of
the changed layout gives the difference.

ECO 1 against release 1.0
=========================

============================ ================ ================
Figure                       Release 1.0      ECO 1
============================ ================ ================
Setup, hold                  +0.545, +0.075   +0.545, +0.075
                             ns               ns
Timed endpoints              76,477           94,591
Placed cells                 114,057          114,057
Wire length                  7,698,930 um     7,699,220 um
Power at the workload        23.26 mW         23.26 mW
Static drop                  0.155%           0.155%
Frame time, latency          4,149, 1,043     4,149, 1,043
                             cycles           cycles
DRC markers (main rules)     0                0
============================ ================ ================

The 18,114 more timed endpoints are the scan enables that ECO 1's shift constraints time.

First attempt
=============

The same command on a clean clone of commit aba24be ran for 4,186 s and exited with an error.
Both configurations passed sign-off, but ``make eco1-scan-flush`` failed::

    Error: trace_chains.tcl, 114 key "u_refh0.dout\[61\]$_DFF_P_" not known in dictionary

The ECO database is read from the spliced DEF with the LEFs alone, so no master carried the
sequential flag that the chain trace uses to find flip-flops, and it found none. The check had
been run once by hand on that database and its failure missed. Commit 352cb27 reads the slow
Liberty into that session before the database is written, which sets the flag (18,126
sequential instances, as in the release database); ``make eco1-scan-flush`` then passed with 16
chains and 17,743 flip-flops, and it is now a CI step. The layout, the DEF and the GDS did not
change.

Not run
=======

- The kit's extra DRC rules and the density rules, in either configuration. The extra rules were
  run by hand on each layout and found no marker (runs/drc_extra.rst); the density rules were
  not run for this record. Run later on both layouts, they fail for want of fill
  (runs/drc_density.rst).
- The timing models were held to flat timing at the SDC's driver and load only.
