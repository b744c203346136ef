==============
ECO 1: bench
==============

ECO 1 makes a committed FRAME with missing mic beats (a mic fault) clear ``CTRL.adapt_en`` in the
cycle in which MIC_ERRORS counts it. The RTL change is ``eco/eco1/rtl.patch``. The bench's
reference, the Python model and the interface document follow it in ``eco/eco1/bench.patch``,
``eco/eco1/model.patch`` and ``eco/eco1/interface.patch``. Every run below is on the patched copy
that ``make eco1-src`` writes from commit c59d17a.

New test and changed tests
==========================

The test ``mic_fault`` sends a fault at each position (TLAST on reference beat 8 and on mic
beats 1 to 3), once with CTRL = 3 and once with CTRL = 1. After each fault the bench reads CTRL
back (it must be 2 and 0), sends two complete frames and reads a tap word of each bank, which
must not have moved. The next CTRL write must make the next frame move some of them. The bench
already has the twelve runs that the sign-off allows, so the test is chained behind
``malformed_frames`` in one run (``+test=malformed_frames+mic_fault``, ``eco/eco1/bench_runs.patch``).

Three release tests adapt after frames with missing mic beats. Under ECO 1 those frames would
stop adapting without a failure, so the bench now writes CTRL again (``restore_ctrl``) after each
such frame in ``back_to_back``, ``malformed_frames`` and ``backpressure``. Every test prints its
number of adapting frames.

Adapting frames against release 1.0
===================================

``make eco1-adapting-frames`` builds the patched bench twice, on the release RTL (``rtl/``) and
on the ECO 1 RTL, and runs the twelve release tests on both. On the release RTL the CTRL writes
that the bench adds change nothing, so its counts stand for release 1.0. The target fails on any
difference, on a missing count and on a failing run. ``mic_fault`` runs on the ECO 1 RTL only.

================== ============= ============= ============= =============
Test               1.0, 16 lanes ECO 1, 16     1.0, 8 lanes  ECO 1, 8
================== ============= ============= ============= =============
workload           5             5             5             5
delay              4             4             4             4
back_to_back       17            17            17            17
malformed_frames   20            20            20            20
queued_config      8             8             8             8
egress_hold        9             9             9             9
readback_frame     4             4             4             4
malformed_packets  5             5             5             5
saturation         0             0             0             0
egress_stall       11            11            11            11
reset              13            13            13            13
backpressure       29            29            31            31
mic_fault          not run       9             not run       9
================== ============= ============= ============= =============

::

    PASS adapting frames at 16 lanes: 12 of 12 tests equal
    PASS adapting frames at 8 lanes: 12 of 12 tests equal

``backpressure`` adapts in 31 frames at 8 lanes and in 29 at 16. Its egress ready is drawn from
the bench's random source in every cycle, so the longer frames at 8 lanes change the packets that
it draws after them.

Seen to fail: ``make eco1-adapting-frames-fault`` takes a bench copy whose ``restore_ctrl`` writes
nothing and runs it on the ECO 1 RTL against the real bench on the release RTL::

    FAIL adapting frames at 16 lanes, back_to_back: 17 under release 1.0, 11 under ECO 1
    FAIL adapting frames at 16 lanes, malformed_frames: 20 under release 1.0, 8 under ECO 1

``backpressure`` is left out of that case. Without the CTRL writes it fails on the ECO 1 RTL
with a lost reply (``reply header 930003cf, expected 90000010``), which is the fault described
under `Open`_.

Sign-off: bench, coverage, mutants
==================================

``make eco1-signoff-bench`` (``signoff run signoff/anc_engine_eco1.toml --only
lock,design,bench,coverage,mutants -j 4``), 754 s on a loaded machine::

    PASS  bench        15 of 15 items passed, 383 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 754 s
    SIGNOFF PARTIAL anc_engine_eco1 (not signed off): 5 passed

========================= ===================== =====================
Figure                    Release 1.0           ECO 1
========================= ===================== =====================
Bench runs                12 of 12              12 of 12
Simulation of all runs    21.3 s                20.0 s
Lines, branches           100 %, 99.667 %       100 %, 99.67 %
Mutants, all              27 of 30              27 of 30
Mutants, control          16 of 20              16 of 20
Survivors                 10, 14, 15, 91, 99,   the same seven
                          106, 111
========================= ===================== =====================

The release figures are those of doc/verification.rst. The draw has no mutant in the lines that
the RTL patch adds, so the survivors are the release's, which are answered there.

Mutants of the new logic
========================

``make eco1-new-logic-mutants`` applies each patch in ``tests/cases/eco1_mutant_*.patch`` to a copy
of the ECO 1 RTL and runs ``mic_fault`` on it.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Patch
     - Change
     - Result
   * - eco1_mutant_no_clear
     - condition of the clear stuck at 0
     - caught: ``CTRL 3 after a fault with TLAST on beat 9, CTRL = 3 before``
   * - eco1_mutant_whole_ctrl
     - ``ctrl <= 2'd0`` in place of ``ctrl[0] <= 1'b0``
     - caught, in the four cases with CTRL = 3 only: ``CTRL 0 after a fault with TLAST on beat 9, CTRL = 3 before``
   * - eco1_mutant_set
     - constant of the clear inverted
     - caught, with the same message as eco1_mutant_no_clear
   * - eco1_mutant_write_wins
     - the write placed after the clear, so that it wins
     - survives, as expected

The whole-register mutant passes the four cases with CTRL = 1, so a test with CTRL = 1 alone would
have let it through. A REG_WRITE and the clear never fall in one cycle (doc/interface.rst,
*Shared resources inside the engine*), so no bench can tell which wins. The target therefore
expects ``eco1_mutant_write_wins`` to survive, and the same script fails when it is given that
patch as one to be caught (``FAIL eco1_mutant_write_wins not caught by +test=mic_fault``).

``make eco1-mutant-proofs`` proves the surviving mutant equal to the ECO 1 RTL at the ports of
the ingress (proof top ``tests/formal/fp_ing.sv``, every register at 0 at the start, dprove on a
miter of 911 latches, 1 s), since ``register_write`` is raised in state ST_HEADER alone and
``count_mic_error`` only in ST_REF and ST_MIC. Its fault case, ``eco1_mutant_set``, is found not
equal::

    PASS eco1_write_wins: equal, expected equal (911 latches, 7316 ANDs; dprove; miter built in 1 s; 1 s)
    PASS eco1_fault_set: not equal, expected not equal (911 latches, 7317 ANDs; dprove, counterexample at step 25; miter built in 1 s; 2 s)

Open
====

A READBACK reply is lost in the release RTL and in ECO 1. When a register READBACK (space 0 or 3)
is accepted while the egress is sending another packet, ``s_axis_tready`` rises again after two
cycles, before that reply has reached the reply buffer, and a second READBACK accepted then
replaces it. doc/interface.rst, *Accepting a header*, requires the reply buffer to be empty for a
READBACK header. The bench's test ``readback_pair`` shows it after a frame that does not adapt::

    BENCH FAIL cycle 3125: reply header 900000a7, expected 90000010
    BENCH FAIL cycle 15121: egress: 0 anti-noise packets and 1 replies missing

Under ECO 1 it is met more often, since frames after a mic fault do not adapt and the next header
is taken as their anti-noise leaves. A host that reads MIC_ERRORS and then CTRL after a fault
does exactly this. ``readback_pair`` is not a sign-off run and not a CI step while it fails;
``make eco1-readback-pair`` runs it. No RTL fix is part of this work.

Not run
=======

- The full CI. The new steps took 4 s (eco1-model), 754 s (eco1-signoff-bench, with other jobs on
  the machine; the release's signoff-bench took 338 s in a CI run), 143 s, 36 s and 59 s on their
  own, so CI grows by about 10 minutes on an unloaded machine.
- The sign-off's gate-level runs (gatesim) and the four-state runs on the ECO 1 netlist, which
  belong to the layout side of ECO 1.
- ``mic_fault`` and the new-logic mutants at 8 lanes; ``mic_fault`` passes at 8 lanes in
  ``make eco1-adapting-frames``.
- The mutant proofs (``make mutant-proofs``) on the ECO 1 RTL. The survivors are the release's and
  the patch does not touch their lines, but the proofs were run on the release RTL only.
