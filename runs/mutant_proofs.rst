======================================
Proofs of the bench's mutant survivors
======================================

We reproduced the sign-off's draw of mutants and answered its seven survivors with sequential
equivalence proofs of the mutated RTL against the original (``make mutant-proofs``,
``tests/formal/``). The method, the proof tops and what each proof assumes are in
doc/verification.rst. This record gives the runs.

Draw
====

Run: ``signoff run signoff/anc_engine.toml --only bench,coverage,mutants -j 4`` on commit 09ab163,
on a machine shared with other runs (bench 420 s, coverage 426 s, mutants 814 s).

::

    PASS  bench        15 of 15 items passed, 420 s
    PASS  coverage     3 of 3 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 814 s
    figures: bench_latency_cycles=1043 bench_frame_cycles=4149 ...

The draw is the same as before: 27 of 30 caught over all modules (bar 26) and 16 of 20 in
control logic (bar 14). The survivors are 10, 14 and 15 (all modules) and 91, 99, 106 and 111
(control), as in the earlier copy of the run. The twelve bench runs took 21.3 s of simulation
(``rtl_simulation_s``), against 19.2 s in the earlier run on a quieter machine. The bench is
unchanged, so ``design.json`` keeps its 20 s.

Proofs
======

Run: ``make mutant-proofs`` on commit 1e046c1, four proofs side by side, 151.6 s of wall time.
The last line of the run is ``12 passed, 0 failed``.

=================== ================== ===================== ========================== ======
Proof               Top                Result                Engine                     Time
=================== ================== ===================== ========================== ======
mutant_15           fp_seq             equal                 dprove                     6 s
mutant_99           fp_seq             equal                 dprove                     6 s
mutant_111          fp_ing             equal                 dprove                     3 s
mutant_91           fp_lane (lane 12)  equal                 dprove                     31 s
mutant_106          fp_lane (lane 4)   equal                 k-induction, k = 12, base  151 s
                                                             case clean to 60 steps
mutant_10           fp_mich_wrap       equal                 dprove                     0 s
mutant_10_rule      fp_mich_rule       holds                 dprove                     1 s
fault_seq           fp_seq             not equal, step 5     dprove                     6 s
fault_ing           fp_ing             not equal, step 7     dprove                     1 s
fault_lane          fp_lane            not equal, step 15    dprove                     27 s
fault_mich          fp_mich_wrap       not equal, step 5     dprove                     0 s
fault_mich_rule     fp_mich_rule       fails, step 25        dprove                     1 s
=================== ================== ===================== ========================== ======

For ``mutant_106``, ``dprove`` left the miter undecided after its 120 s of PDR. Its reduced miter
(472 of 6,788 latches left) was then proved by ``ind`` (inductive at 12 steps) with ``bmc3`` clean
to 60 steps. The largest miter is ``fp_lane``'s, with 6,788 latches and 59,229 AND gates after
``clk2fflogic``.

Survivor 14
===========

Run: ``make mutant-proofs-14`` on commit c171456, four proofs side by side, 806.7 s of wall time.
The last line of the run is ``4 passed, 0 failed``.

=================== ================== ======================== ============================= ======
Proof               Top                Result                   Engine                        Time
=================== ================== ======================== ============================= ======
mutant_14_pair      fp_refh_pair       holds                    PDR on the reduced miter,     806 s
                                                                after dprove and k-induction
mutant_14_memory    fp_refh_mem        holds                    dprove                        5 s
fault_refh_pair     fp_refh_pair       fails, step 11           dprove                        8 s
fault_refh_memory   fp_refh_mem        fails, step 5            dprove                        1 s
=================== ================== ======================== ============================= ======

The pair property closed only once it stated where a pending address can be. Without that
part (an earlier version of the top, run by hand and not committed), PDR on the reduced miter
was stopped undecided after 1,652 s at frame 646, and ``dprove -j`` was undecided after 1,500 s
of PDR. With
it, PDR alone on the reduced miter (472 of 3,189 latches) proved the property in 379 s, with an
invariant of 4,808 clauses at frame 334. The target gives PDR up to 1,200 s.

The first proof of the whole, ``mutant_14`` on ``fp_refh``, is kept as an open proof. It was
undecided at the script's 900 s time-out (910 s, commit e098177), and a run by hand of
``dprove -j`` with 2,400 s of PDR was stopped undecided after 2,253 s at frame 367. Its fault
case ``fault_refh`` is not equal at step 33 (52 s).

Faults found in the proofs themselves
=====================================

The first version of the script built the miter with the option that lets an unknown bit of the
original match anything. After the unknown constants had been set to 0 for the all-zero start,
that option compared only the bits that the original drives high, so a difference where the
original was 0 went unseen. ``fault_refh`` showed it. A Verilator run of the same top found
its difference in 17 cycles, but the proof found none in 111 steps, and a bounded run of
SymbiYosys with fixed stimulus on a miter built without the option failed at step 33. The
option was dropped and every proof was run again. The results above are from the corrected script.

Without the reset synchronizer, survivor 111 is visible. With ``test_mode`` held at 1 in
``fp_ing`` (a probe, not committed), the script reports not equal at step 5, a pulse of
``rst_n`` between two clock edges. With ``fp_ing`` as committed (``test_mode`` at 0) it is equal.

The project's equivalence checker takes a gate netlist as its candidate, and it refused the
mutated RTL in that place, so the proofs use Yosys and ABC instead.

Not checked
===========

- Starts other than the all-zero state, for both copies.
- The 8-lane build of the sequencer and the lanes.
- Survivor 111 with ``test_mode`` high, where only doc/interface.rst's minimum reset pulse rules
  the difference out.
- The kit's full SRAM model. The proofs use one-word tracking models of it.
- The last step for survivors 10 and 14, which joins each one's two parts, was read from the RTL
  and not proved. ``mich_word`` reaches the engine only through the register file's write port
  0, and the reference history's commands only through the two memories.
