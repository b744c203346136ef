===========
Release 1.2
===========

Release 1.2 of anc_engine is commit 1b5417f: release 1.1 with ECO 2, a metal-only change in which
a READBACK header waits while an earlier READBACK is on its way to the reply buffer, so that no
reply replaces another (doc/plan.rst, ECO 2). It was built and signed off from a clean clone of
that commit, in a folder of its own, with nothing taken from earlier builds.

Commands
========

::

    git clone <repository> anc_engine && cd anc_engine
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` built synthesis and the release 1.0 layout to GDS (8 threads), ran ``signoff
run signoff/anc_engine.toml --release`` and every project check of the release, then ``make
eco1-signoff`` and ``make eco2-signoff``: each ECO's patched sources, their synthesis, its layout
(the DEF before it held to its digest, the spare connected, the patch wiring routed and
spliced), ``signoff run`` on its configuration with ``--release``, and every project check of
that ECO.

======================================================== ========== ================================
Step                                                     Time       Result
======================================================== ========== ================================
Synthesis and layout to GDS (release 1.0)                about 2    0 router markers; DEF digest
                                                         min        b7459f29..., as recorded
``signoff run signoff/anc_engine.toml --release``        about 19   SIGNOFF PASS, 30 checks
                                                         min
Release project checks (reports to mutant-proofs-14)     about 22   all PASS
                                                         min
ECO 1 sources, synthesis and layout to GDS               under 1    DEF digest 94f8083d..., as
                                                         min        recorded
``signoff run signoff/anc_engine_eco1.toml --release``   about 22   SIGNOFF PASS, 31 checks
                                                         min
ECO 1 project checks                                     about 9    16 PASS, 2 OPEN (listed)
                                                         min
ECO 2 sources, synthesis and layout to GDS               under 1    DEF digest 42fe0ba9..., equal
                                                         min        to the working tree's build
``signoff run signoff/anc_engine_eco2.toml --release``   about 28   SIGNOFF PASS, 31 checks
                                                         min
ECO 2 project checks                                     about 23   19 PASS, 1 OPEN (listed)
                                                         min
======================================================== ========== ================================

The whole run took 7,527 s (125 min) with a peak of 12.6 GB, and ``make signoff`` exited 0. The
times come from the files' times in the build folder and from the log.

Verdicts
========

Release 1.0 and ECO 1 gave the verdicts of release 1.1 (runs/release_1_1.rst)::

    SIGNOFF PASS anc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS anc_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults

ECO 2::

    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       13 of 13 items passed, 964 s
    PASS  rtl          7 of 7 items passed, 1401 s
    PASS  lvs          12 of 12 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 1686 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anc_engine_eco2: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` against the release 1.1 DEF kept ports, pins, pin order, outline, placement, base
layers and clock tree with 0 changes, and Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 with
0 changes. Its figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 4. The project check ``eco2-frozen-1-0`` ran the same check against the release
1.0 DEF: 13 of 13 items with the same 0 changes, and nets_rerouted 9, ECO 1's five and ECO 2's
four. The masks that release 1.2 changes are Metal1, Via1, Metal2, Via2 and Metal3 against
both, the masks that release 1.1 already changed. ``record`` held the figures to
runs/signoff.csv.

Project checks of ECO 2::

    PASS eco2-patch-timing
    PASS eco2-scan-enable
    PASS eco2-scan-enable-faults
    PASS eco2-check-views
    OPEN eco2-views-correlation (build/signoff_eco2-views-correlation.log; signoff/pending)
    PASS eco2-pin-table
    PASS eco2-pin-table-faults
    PASS eco2-equiv
    PASS eco2-equiv-fault
    PASS eco2-xcheck
    PASS eco2-xcheck-netlist
    PASS eco2-scan-flush
    PASS eco2-model-test
    PASS eco2-adapting-frames
    PASS eco2-adapting-frames-fault
    PASS eco2-new-logic-mutants
    PASS eco2-mutant-proofs
    PASS eco2-readback-pair
    PASS eco2-frozen-1-0
    PASS eco2-route-markers-fault

The open check is the row of signoff/pending for the shift models' ``scan_en`` hold, 84.8 ps
(slow) and 53.9 ps (fast) above flat timing, as in ECO 1. ECO 1's two open checks are its rows,
among them ``eco1-readback-pair``, the fault of releases 1.0 and 1.1 that ECO 2 closes.

Worst paths
===========

============================ ========== ==========================================================
Check                        Slack      Path
============================ ========== ==========================================================
Setup, func, slow, 1.1, 1.2  +0.545 ns  ``u_hist.req_load$_DFF_PN0_/Q`` to
                                        ``u_tapwrite.gen_bank[0].u_low_gate.u_cell/GATE``
Hold, func, fast, 1.1, 1.2   +0.075 ns  ``u_orf.gen_entry[18].entry_q[27]$_DFF_P_/Q_N`` to
                                        ``u_orf.gen_read[1].select_q[1]$_DFF_P_/SCD``
Setup, shift, slow, 1.1, 1.2 +25.483 ns ``scan_en`` to ``u_orf.gen_entry[29].u_entry_gate.u_cell/SCE``
============================ ========== ==========================================================

The slacks come from ``timing/*/*/sta.tsv`` of the sign-off runs. The same files give the
endpoints that ECO 2 loads or feeds, mode func (ns):

==================================== ========== ========== ========== ==========
Endpoint                             1.1 slow   1.2 slow   1.1 fast   1.2 fast
                                     setup      setup      hold       hold
==================================== ========== ========== ========== ==========
``u_reply_word_gate`` enable         +4.062     +4.026     +0.759     +0.759
``u_reply_header_gate`` enable       +5.593     +5.565     +0.653     +0.664
``s_axis_tready`` output             +3.985     +3.985     +0.285     +0.285
``u_ing.s_axis_tready`` flip-flop D  +2.245     +2.245     +0.241     +0.241
==================================== ========== ========== ========== ==========

The two spare inputs on ``reply_request`` take 37 ps and 28 ps from the clock-gate enables at
slow; the worst path into the ``s_axis_tready`` flip-flop does not pass through the patch.

ECO 2 against release 1.1
=========================

============================ ================ ================
Figure                       Release 1.1      ECO 2
============================ ================ ================
Setup, hold                  +0.545, +0.075   +0.545, +0.075
                             ns               ns
Timed endpoints              94,591           94,591
Placed cells                 114,057          114,057
Wire length                  7,699,220 um     7,699,257 um
Power at the workload        23.26 mW         23.26 mW
Static drop                  0.155%           0.155%
Frame time, latency          4,149, 1,043     4,149, 1,043
                             cycles           cycles
DRC markers (main rules)     0                0
Cells added, removed,        0, 0, 0, 0       0, 0, 0, 0
resized, moved               (against 1.0)    (against 1.1)
Nets rerouted                5 (against 1.0)  4 (against 1.1)
============================ ================ ================

Not run
=======

- The kit's extra DRC rules and the density rules, in any configuration. Run by hand on the
  layouts of 1.0 and 1.1, the extra rules found no marker and the density rules fail for want of
  fill (runs/drc_extra.rst, runs/drc_density.rst); neither was run on ECO 2's layout.
- The timing models were held to flat timing at the SDC's driver and load only.
