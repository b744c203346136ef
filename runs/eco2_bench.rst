==============
ECO 2: bench
==============

ECO 2 holds a READBACK header in the cycle in which an earlier register READBACK (space 0 or 3)
is decoded, since its reply enters the reply buffer only at the end of that cycle
(``readback_ok`` takes ``reply_empty & ~reply_request``, ``eco/eco2/rtl.patch``). In releases 1.0
and 1.1 a second READBACK taken in that window replaced the first reply. The bench, the model and
the interface document follow the change in ``eco/eco2/bench.patch``, ``eco/eco2/bench_runs.patch``,
``eco/eco2/model.patch`` and ``eco/eco2/interface.patch``, on top of ECO 1's. Every run below is on
the patched copy that ``make eco2-src`` writes from commit f3b48d2.

Bench changes
=============

The bench now checks every READBACK header that it sees accepted, in every test: no earlier reply
may still be unsent, and the header may come no earlier than two cycles after the last beat of
the latest reply. Runs on the release 1.1 RTL, which breaks this rule, turn the check off with
``+readback_rule=0``. With ``+trace_headers`` the bench logs each header with the cycle in which
it was first offered and the cycle in which it was accepted. Every test also prints its mic faults
and how many of them were followed by a CTRL write with ``adapt_en`` set and by an adapting frame.

``readback_pair`` was a listed miss of ECO 1 and is now a test of the rule. With t0 the cycle in
which the first READBACK header is accepted, it runs:

- every pair of spaces (16) with the second header offered in t1, in t2 and in the cycle in
  which the first reply's last beat is accepted, with the egress free and with
  ``m_axis_tready`` held low until t30; the second header must be accepted two cycles after that
  last beat;
- a FRAME behind a READBACK of space 0 and of space 3, offered in t1 and first offered in t2,
  with the egress free and held, then a second READBACK; the FRAME must be taken in t2 and in t3,
  and its anti-noise packet must leave between the two replies;
- a READBACK pair behind a frame that does not adapt, whose anti-noise packet goes first;
- the reads of MIC_ERRORS and CTRL after a mic fault, as before.

The sign-off allows twelve runs, so the test is chained behind ``readback_frame``
(``+test=readback_frame+readback_pair``). It checks these cycles on the ECO 2 RTL and prints the
first three, the same at 16 and at 8 lanes; the interface document states them:

=========================================================== ==================
Header                                                      Accepted
=========================================================== ==================
READBACK offered in t1 behind a register READBACK           t7
READBACK offered in t1 behind a memory READBACK             t11
READBACK behind a register READBACK whose reply waits for   t10
the anti-noise packet of the frame before
READBACK offered in the cycle of the earlier last beat      two cycles later
FRAME offered in t1 behind a register READBACK              t2
FRAME first offered in t2 behind a register READBACK        t3
=========================================================== ==================

On release 1.1 the second READBACK was taken in t2 (below), and a FRAME first offered in t2 in t2
(the header logs of ``backpressure`` below).

``make eco2-readback-pair`` runs the test on both RTLs; on release 1.1 it fails at the first
pair::

    PASS +test=readback_pair at 16 lanes: BENCH PASS
    FAIL +test=readback_pair at 16 lanes: BENCH FAIL cycle 2073: READBACK header 60000011 accepted while 1 replies are not sent

The model gained ``header_accepted`` and ``reply_last_beat``, which give the cycles of the
document for a register READBACK, and READBACK pairs in its random workload; ``make
eco2-model-test`` passes its 51 tests.

Adapting frames against release 1.1
===================================

``make eco2-adapting-frames`` builds the ECO 2 bench on the release 1.1 RTL (``build/eco1/src``)
and on the ECO 2 RTL and runs each side's sign-off runs, at 16 and at 8 lanes. The header logs of
the two runs of a test are compared first. Where the headers are the same packets in the same
order, the packet stream has not moved, and the counts must be equal. A test may part only if its
packets follow the acceptance cycle, and only after a header that the one-cycle rule delays; it
must then still adapt after each mic fault as its CTRL writes ask. Any other difference, a
missing count or a failing run fails the target.

================== ============= ============= ============= =============
Test               1.1, 16 lanes ECO 2, 16     1.1, 8 lanes  ECO 2, 8
================== ============= ============= ============= =============
workload           5             5             5             5
delay              4             4             4             4
back_to_back       17            17            17            17
malformed_frames   20            20            20            20
mic_fault          9             9             9             9
queued_config      8             8             8             8
egress_hold        9             9             9             9
readback_frame     4             4             4             4
malformed_packets  5             5             5             5
saturation         0             0             0             0
egress_stall       11            11            11            11
reset              13            13            13            13
backpressure       29            40            31            39
readback_pair      not run       0             not run       0
================== ============= ============= ============= =============

::

    PASS adapting frames at 16 lanes: 12 of 13 tests equal
    PASS adapting frames at 8 lanes: 12 of 13 tests equal

The packet stream of the twelve equal tests does not move, but their timing does. In each, the
first header that ECO 2 takes later is the second READBACK of a pair, which release 1.1 took in
t2. In most tests that moves the 10 reads of ``check_registers`` (10 of 294 headers in
``workload``); where the engine never waits long enough to absorb the shift, every later header
moves (65,617 of 65,660 in ``malformed_packets``, and all of ``mic_fault``, which follows
``malformed_frames`` in the same run).

``backpressure`` parts. Its egress ready is drawn from the bench's random source in every cycle,
so a header taken one cycle later shifts every later draw. In both runs the first header that
moves is a FRAME first offered in t2 behind a READBACK of space 3:

============================ ============================= =============================
Figure                       16 lanes                      8 lanes
============================ ============================= =============================
Adapting frames, 1.1 / ECO 2 29 / 40                       31 / 39
Delayed header               20, FRAME 15230103, offered   38, FRAME 1731010c, offered
                             in cycle 44541, 2 cycles      in cycle 107490, 2 cycles
                             after READBACK 63d1d3a1       after READBACK 6b319676
Taken under 1.1 / ECO 2      cycle 44541 / 44542           cycle 107490 / 107491
Runs part at                 header 24, cycle 52866:       header 39, cycle 114718:
                             15510105 under 1.1,           114f010d under 1.1,
                             18940105 under ECO 2          1146010d under ECO 2
Mic faults, with adapt_en    1.1: 1, 1, 1;                 1.1: 2, 2, 2;
written again, followed by   ECO 2: 3, 3, 3                ECO 2: 2, 2, 2
an adapting frame
============================ ============================= =============================

Seen to fail: ``make eco2-adapting-frames-fault`` runs the comparison on bad inputs. A bench
copy whose ``restore_ctrl`` writes nothing, on the ECO 2 RTL, moves the packet streams of
``back_to_back`` and ``malformed_frames``; the release 1.1 runs with the READBACK rule checked fail
in ``queued_config``::

    FAIL back_to_back: no header delayed by the one-cycle rule before the streams part (17 adapting frames under 1.1, 11 under 1.2)
    FAIL malformed_frames: no header delayed by the one-cycle rule before the streams part (20 adapting frames under 1.1, 8 under 1.2)
    FAIL bench 1.1 +test=queued_config +trace_headers at 16 lanes: BENCH FAIL cycle 125332: READBACK header 60000001 accepted while 1 replies are not sent

The same target then compares the two logs of ``backpressure`` at 16 lanes, cut to their header
and count lines (``tests/cases/eco2_backpressure_1_1.log`` and ``_1_2.log``). They pass as they
are, and fail when ``backpressure`` is not taken as a test whose packets follow the acceptance
cycle (``--cycle-draws ""``), and when the ECO 2 log reports one mic fault fewer followed by an
adapting frame than written back (``eco2_backpressure_1_2_no_adaptation.log``)::

    FAIL backpressure: its packets do not follow the acceptance cycle, yet the streams part (29 adapting frames under 1.1, 40 under 1.2)
    FAIL backpressure: under 1.2 1 mic faults not followed by adaptation although adapt_en was written again

Sign-off: bench, coverage, mutants
==================================

``make eco2-signoff-bench`` (``signoff run signoff/anc_engine_eco2.toml --only
lock,design,bench,coverage,mutants -j 4``), 878 s with the adapting frames running beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 475 s
    PASS  bench        15 of 15 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 876 s
    figures: bench_latency_cycles=1043 bench_frame_cycles=4149 bench_window_start_ns=1.9923e+06 bench_window_end_ns=3.2422e+06
    SIGNOFF PARTIAL anc_engine_eco2 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

========================= ===================== =====================
Figure                    ECO 1                 ECO 2
========================= ===================== =====================
Bench runs                12 of 12              12 of 12
Simulation of all runs    20.0 s                26.3 s
Lines, branches           100 %, 99.67 %        100 %, 99.67 %
Mutants, all              27 of 30              27 of 30
Mutants, control          16 of 20              16 of 20
Survivors                 10, 14, 15, 91, 99,   the same seven
                          106, 111
Frame time, latency       4,149, 1,043 cycles   4,149, 1,043 cycles
========================= ===================== =====================

The ECO 1 figures are those of runs/eco1_bench.rst. The draw has no mutant in the lines that the
RTL patch changes; the nearest is mutant 92 (``hist_busy`` stuck at 1 in ``header_free``, one
line above), which ``saturation`` catches. Frame time and latency come from the workload run:
``FIGURE frame_cycles 4149`` and ``FIGURE latency_cycles 1043``, as in releases 1.0 and 1.1.

Mutants of the new logic
========================

``make eco2-new-logic-mutants`` applies each patch in ``tests/cases/eco2_mutant_*.patch`` to a copy
of the ECO 2 RTL and runs ``readback_pair`` on it (206 s).

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Patch
     - Change
     - Result
   * - eco2_mutant_no_request
     - ``~reply_request`` dropped, the logic of release 1.1
     - caught: ``READBACK header 60000011 accepted while 1 replies are not sent``
   * - eco2_mutant_or
     - ``reply_empty | ~reply_request``
     - caught, with the same message
   * - eco2_mutant_every_header
     - every header held in the decode cycle of a READBACK
     - caught: ``FRAME offered in t1 after a READBACK in space 0, egress free: taken in t3, expected t2``
   * - eco2_mutant_all_types
     - every header held until the reply buffer is empty
     - caught: ``FRAME offered in t1 ...: taken in t7, expected t2``
   * - eco2_mutant_immediate
     - ``~reply_immediate`` in place of ``~reply_request``
     - survives, as expected

In the decode cycle of a memory READBACK, ``reply_request`` is high and ``reply_immediate`` low,
but ``starts_work`` is high too and holds the header. The two terms therefore differ only where
``ready_next`` does not depend on them, and no bench can tell them apart. ``make
eco2-mutant-proofs`` proves the survivor equal to the ECO 2 RTL at the ports of the ingress (proof
top ``tests/formal/fp_ing.sv``, every register at 0 at the start, group ``eco2`` of
``tests/formal/mutant_proofs.py``), and finds the release 1.1 logic different::

    PASS eco2_immediate: equal, expected equal (911 latches, 7318 ANDs; dprove; miter built in 3 s; 3 s)
    PASS eco2_fault_no_request: not equal, expected not equal (911 latches, 7317 ANDs; dprove, counterexample at step 9; miter built in 3 s; 3 s)

The mutant script fails when the survivor is given as a mutant to be caught
(``FAIL eco2_mutant_immediate not caught by +test=readback_pair``).

Target times
============

Wall times printed by each target on a machine with the ECO 2 layout runs beside them; CI runs
the targets in this order in its ECO 2 bench group.

=============================== ========== ==================================================
Target                          Wall time  Threads
=============================== ========== ==================================================
eco2-model-test                 7 s        1
eco2-readback-pair              88 s       2 (two bench builds)
eco2-signoff-bench              878 s      4
eco2-adapting-frames            348 s      2 (two builds and 25 runs at each lane count)
eco2-adapting-frames-fault      101 s      2 (two builds)
eco2-new-logic-mutants          206 s      2 (five builds)
eco2-mutant-proofs              3 s        2
=============================== ========== ==================================================

In a row they take 1,631 s, of which the sign-off run is more than half. Each bench build held
166 MB of the simulator's precompiled headers, and the targets left 2.6 GB under build/eco2. The
targets now delete those headers once their runs have ended, which leaves 570 MB
(``build/eco2/bench``, ``bench_fault`` and ``bench_release`` after every target had run again).

A clean clone of commit 2cd1dca ran the seven targets in this order with one make command and
passed in 1,609 s (6, 87, 862, 354, 107, 191 and 2 s). Its sign-off run found no
copy of the locked limits beside the clone, so ``lock`` was N/A there; the other four checks
gave the figures above.

Not checked
===========

- The READBACK rule on release 1.1 in the comparison: those runs have ``+readback_rule=0``, since
  that RTL breaks it in every test that reads registers.
- The longest wait of t11 is the largest of the cases that ``readback_pair`` runs, together with
  the reasoning that an anti-noise packet ahead of a reply must already be in the buffer when
  the first READBACK is accepted. No proof covers every stream.
- The model's header timing is checked by its own tests only, not against the RTL.
- ``readback_pair`` at 8 lanes runs only in ``make eco2-adapting-frames``; the new-logic mutants
  run at 16 lanes only.
- The gate-level runs of the sign-off and the four-state runs on the ECO 2 netlist, which belong
  to the layout side of ECO 2.
