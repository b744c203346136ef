=========================================
anc_engine verification: mutant survivors
=========================================

The sign-off (``signoff run signoff/anc_engine.toml``, checks ``coverage`` and ``mutants``) draws
mutants of the RTL and runs the twelve runs of the bench (``tb/anc_engine_tb.sv``) on each. A
mutant that no run fails is a survivor. Each survivor is answered by a bench check that fails
with it, or by a formal proof that the mutated RTL is equal to the original at the ports, or it
stays listed below as a weakness with its reason.

The bench already has twelve runs, the most that the sign-off allows, so new stimulus and
checks go into existing runs. Expected values come from doc/interface.rst and from the bench's
reference (``tb/anc_reference_pkg.sv``).

Result
======

Run: ``signoff run signoff/anc_engine.toml --only bench,coverage,mutants -j 4`` on commit 09ab163
(RTL unchanged from the RTL freeze, 83c84ea). The draw is the same as in the run before it.

- bench: all twelve runs pass, with 21.3 s of simulation over the twelve runs
  (``rtl_simulation_s``) against the sign-off's limit of 40 s.
- coverage: lines 100 %, branches 99.667 %.
- mutants, all: 27 of 30 caught (bar 26); control: 16 of 20 caught (bar 14).
- Survivors 11 and 110 are caught by the bench (below). Survivors 10, 14, 15, 91, 99, 106 and
  111 pass all twelve runs. No legal input makes any of them visible at the ports, so each is
  answered by a proof. 10, 15, 91, 99, 106 and 111 are proved equal to the RTL by
  ``make mutant-proofs``, and 14 by ``make mutant-proofs-14``.

Survivors that the bench now catches
====================================

Survivor 11: reset bypass inverted in test mode
-----------------------------------------------

Change: ``rtl/sync_reset.sv`` line 24, ``rst_n`` inverted at pin ``A1`` of ``u_sync.u_bypass``.
With ``test_mode`` high the engine's reset becomes ``~rst_n``.

Specification: doc/interface.rst, section *Reset and clear*: with ``test_mode`` high the
synchronizer is bypassed. ``rst_n`` then resets the engine at once, and the engine leaves reset
when ``rst_n`` rises instead of on the second rising edge after it, so the first header is
accepted on edge 1,024 after the release instead of edge 1,026.

Check: run ``test=reset``, last section. With ``scan_en`` at 0, ``test_mode`` rises while the
engine is idle; a FRAME is sent and ``rst_n`` is pulled low for 2 cycles 200 cycles after its
commit, inside its FIR. The bench checks that ``s_axis_tready`` and ``m_axis_tvalid`` are low
while ``rst_n`` is low, that the first header is accepted on edge 1,024 and not before edge
1,023, that the registers and counters read back their reset values, and that a model load, a
tap load and two adapting frames give the reference's anti-noise and taps. ``test_mode`` then
returns to 0 and one more frame is checked.

Seen to fail: with the mutant on, the run fails (``frame 018e not committed``), since the
engine is held in reset as soon as ``test_mode`` rises. With the expected edge set to 1,026 (as
without the bypass) on the unmutated RTL, the run fails with ``s_axis_tready high in cycle 1024
after reset``.

Survivor 110: the clear leaves the reference history
----------------------------------------------------

Change: ``rtl/hist_sequencer.sv`` line 396, bit 0 of the case item ``PH_CLEAR`` inverted in the
logic of ``u_hist.refh_addr_d``. The clear then writes zero to one word of each reference
history memory only, 512 times, and the other words keep their samples.

Specification: doc/interface.rst, sections *CLEAR* and *Arithmetic*: a clear writes zero to
every history word, and history samples older than the first frame after a clear are 0.

Check: run ``test=back_to_back``. After 66 frames of random references, other traffic, a
``CLEAR`` and two frames, tap banks 0 and 7 (references 0, 1, 14 and 15, one in each history
memory) are loaded with random taps and one more frame is sent. Its anti-noise is compared
with the reference, which holds zeros in the history after the clear. Before this change the
run sent frames only into the zeroed taps, where the history does not show.

Seen to fail: with the mutant on, the run fails on the anti-noise of that frame (for example
``anti-noise of frame 0154 beat 0: f748f7a5, expected fea8ff91``).

Survivors proved equal to the RTL
=================================

No legal stimulus makes survivors 10, 14, 15, 91, 99, 106 or 111 visible at the ports (the
reasons are given with each below), so we prove them instead. ``make mutant-proofs``
(``tests/formal.mk``, ``tests/formal/mutant_proofs.py``) runs the proofs of six of them in under
3 minutes, and CI runs it as the step ``mutant-proofs``. ``make mutant-proofs-14`` runs those of
survivor 14, which take about 14 minutes and are not a CI step. The runs are recorded in
``runs/mutant_proofs.rst``.

How the proofs are made
-----------------------

Each survivor's change is a patch, ``tests/cases/mutant_NUMBER.patch``, which the script applies
to a copy of the one RTL file it changes, outside the source tree. The copy's module is renamed
``NAME_mut``. A proof top in ``tests/formal/`` connects the mutated module to the neighbours
that the proof needs, as ``rtl/anc_engine.sv`` connects them. The top is read twice by Yosys
(read_slang), once as written and once with ``NAME_mut`` in place of the module, and the miter of
the two shares every input and compares every output in every step. Where the rest of the
engine reads the mutated module only through some of the top's outputs, those are the outputs
of the top, and the rest of the engine, which is the same in both, needs no proof.

The miter is modelled with ``clk2fflogic``: ``clk`` toggles at every step of the solver, and
each clock-gate latch, each gated flip-flop and each asynchronous reset acts on its own events.
``rst_n``, ``scan_en`` and every data and control input are free in every step, so a reset may
be asserted and released between two clock edges. ABC's ``dprove`` (register correspondence,
induction, interpolation and PDR) proves the miter's output constant 0 or gives a
counterexample. Where it is undecided after its PDR limit of 120 s, the miter that it has reduced
is handed to k-induction: the inductive step (``ind``) and the base case (``bmc3``) to at least
the same depth. An undecided proof or a time-out is a failure of the target.

What every proof assumes:

- Both copies start with every flip-flop, latch and memory bit at 0. A start in which the two
  copies hold the same nonzero state is not covered.
- The sequencer runs at 16 lanes, as in the engine. The 8-lane build is not proved.
- The history SRAMs are modelled by ``tests/formal/fp_sram_track.sv``: the kit's behavioural
  model (``SRAM_1P_behavioral_bm_bist``) for one word, at a free address held from the first
  clock edge on, and zero for a read of any other word. If the two designs ever read unlike data
  at some address, the proof in which that address is tracked shows it, so the free address
  stands for every address.

Each proof top is seen to fail once on a bad input: a fault patch,
``tests/cases/mutant_fault_*.patch``, makes an observable change in the same top, and the same
script must report it as not equal (or, for a property, as failing).

=========== ============================ ================= =============================== ======
Survivor    Change                       Proof top         Result                          Time
=========== ============================ ================= =============================== ======
10          ``u_mich`` capture on every  ``fp_mich_wrap``  equal, under two rules, which   1 s
            cycle without a write        ``fp_mich_rule``  are proved of the sequencer
14          reference write decoded      ``fp_refh_pair``  equal, in two parts (PDR on the  807 s
            without a beat               ``fp_refh_mem``   pair's reduced miter)
15          FIR register-file write      ``fp_seq``        equal                           6 s
            decoded from count 3
91          ``upd3`` of lane 12 without  ``fp_lane``       equal                           31 s
            reset
99          FIR register-file read       ``fp_seq``        equal                           6 s
            decoded from count 0
106         ``upd1`` of lane 4 stuck at  ``fp_lane``       equal (k-induction on the       151 s
            1                                              reduced miter, 12 steps)
111         ``beat_valid`` without reset ``fp_ing``        equal, with ``test_mode`` at 0  3 s
=========== ============================ ================= =============================== ======

Times are from ``make mutant-proofs`` on commit 1e046c1 (152 s in all) and
``make mutant-proofs-14`` on commit c171456 (807 s), each with four proofs side by side.

Survivor 10: read capture of the mic history on every cycle without a write
---------------------------------------------------------------------------

Change: ``rtl/mem_sram256x32.sv`` line 43, ``men & ren`` stuck at 1 in ``u_mich.read_issued``,
so the capture register ``dout`` takes ``macro_dout`` after every cycle without a write instead
of only after a read.

The wrapper alone is not equal to the original under free inputs. After a read with
``A_REN`` and ``A_WEN`` high together, the macro's read register holds the write-through data,
which the mutant captures and the original does not. A reset between a read and its capture
also leaves the original's ``dout`` behind the macro's read register until the next read.
Neither reaches the ports, because of two rules of the wrapper's environment in the engine:

- no cycle has ``mich_men``, ``mich_wen`` and ``mich_ren`` high together;
- the register file takes ``mich_word`` (write port 0 with ``rf_port0_source`` 2) only in a cycle
  t with ``rst_n`` high and a read of the mic history in cycle t - 2, with no reset since.

The proof has two parts. ``fp_mich_rule`` (the ingress and the sequencer, every input free) shows
that both rules hold: its output, high in any cycle that breaks one, is proved constant 0.
``fp_mich_wrap`` (the wrapper, with its inputs free but for the two rules) shows that the read
data are equal in every cycle in which the register file can take them. ``mich_word`` reaches the
rest of the engine only through write port 0 of the register file, whose data register loads
only with ``rf_wr_en[0]``, so the two parts together give the engine's ports. That last step is
read from ``rtl/orf_writestage.sv`` and ``rtl/orf_regfile.sv``; it is not part of a proof run.

Fault cases: ``mutant_fault_mich.patch`` (capture after ``men & ~ren & ~wen``) is not equal at
step 5 in ``fp_mich_wrap``; ``mutant_fault_mich_rule.patch`` (a mic write with ``mich_ren`` high)
breaks the rules at step 25 in ``fp_mich_rule``.

Survivors 15 and 99: FIR register-file decode from count 3 and count 0
-----------------------------------------------------------------------

Changes: ``rtl/hist_sequencer.sv`` line 481, ``q >= 13'd2`` becomes ``q >= 13'd3``; line 430,
``q >= 13'd1`` becomes ``q >= 13'd0``.

The conditions differ only where the rest of the line is false (at q = 2, ``word`` is 0; at
q = 0, ``rel`` is 8,191, not below ``FIR_WORDS``). ``fp_seq`` holds the sequencer alone with every
input free and compares every output; both proofs close by register correspondence in under a
second of solving. Fault case: ``mutant_fault_seq.patch`` (``q >= 13'd2`` on line 430, which drops
the register-file read at q = 1) is not equal at step 5.

Survivors 91 and 106: lane update pipeline
------------------------------------------

Changes: ``rtl/lane_mac.sv`` line 155, ``upd3`` without reset (91, lane 12) and ``upd1`` stuck at 1
(106, lane 4). The patches change the module, and the proof top instantiates one lane.

``upd_result`` differs from the original's in both mutants, but the engine reads it only in the
tap write-data registers, at position 15 + 2v of the update, one cycle after ``upd3`` has loaded
the result of lane word v. ``fp_lane`` holds the sequencer, one lane at index ``LANE`` (12 and 4)
and ``rsw_tapwrite``. The lane's data inputs, its tied inputs ``lane_parity`` and ``adjoint_lane``
and the other fifteen lanes' results are free. The sequencer's outputs, the lane's
``slot_out`` and ``tap_din`` are compared. ``rst_n`` reaches all three directly, without the
synchronizer, so resets of any length and at any time are covered. 91 is proved by ``dprove``;
106 is undecided in ``dprove`` and proved by k-induction on the reduced miter (12-inductive,
base case clean to 60 steps). Fault case: ``mutant_fault_lane.patch`` (``slot_out`` loaded with
every accumulation, not only the last) is not equal at step 15.

Survivor 111: ``beat_valid`` without reset
------------------------------------------

Change: ``rtl/ing_stream.sv`` line 104, ``u_ing.beat_valid`` has no reset.

``fp_ing`` holds the ingress behind ``u_sync``, as in the engine, with ``test_mode`` at 0 as in
functional use (doc/interface.rst, *Ports*), and compares every output of the ingress. With the
synchronizer, every low pulse of the engine's reset contains a clock edge, at which
``beat_valid`` takes ``accept``, which is 0 while ``s_axis_tready`` is in reset. The proof covers
only ``test_mode`` at 0: with ``test_mode`` held at 1 the same script finds a difference at step 5,
a pulse of ``rst_n`` between two clock edges, which doc/interface.rst, *Reset and clear*, does
not allow (at least 2 cycles with the clock running). Fault case: ``mutant_fault_ing.patch``
(``beat_valid`` reset to 1) is not equal at step 7.

Survivor 14: reference write decoded in cycles without a beat
-------------------------------------------------------------

Change: ``rtl/ing_stream.sv`` line 233, ``beat_valid`` stuck at 1 in ``if (beat_valid)`` of state
``ST_REF``, in the logic of ``ref_write``. ``ref_write`` is then ``index[0]`` in every cycle of
``ST_REF``, beat or not.

``index`` is odd only between an even-numbered reference beat and the odd one that follows it.
An extra write in that gap writes the word {``beat_data``, ``hold``} to the history word that the
odd beat then writes again with its own data (``rtl/ing_stream.sv`` line 236,
``rtl/hist_sequencer.sv`` lines 693 to 698), since ``ST_REF`` is left only on an accepted beat.
A reset in the gap starts a clear, which writes every word before any pass reads one.

The proof has two parts, run by ``make mutant-proofs-14`` (about 14 minutes, so not a CI step):

- ``mutant_14_pair`` on ``fp_refh_pair``: the ingress and the sequencer, original and mutant side
  by side, with a property in place of the history memories. Every other output is equal, and
  each history memory's commands are the same on both sides or the mutant writes where the
  original is idle. Such an extra write leaves a pending address, which both sides must write
  over before either reads it. The property also states where a pending address can be: in a
  gap of the reference beats, in the odd beat's write on its way through the sequencer, or ahead
  of the clear that a reset starts. ``dprove`` and k-induction leave it undecided, and PDR on the
  miter that ``dprove`` has reduced proves it.
- ``mutant_14_memory`` on ``fp_refh_mem``: two reference history wrappers with the tracking
  models, one given the extra writes that the pair property allows. The read data are the same
  on both while the pair property's rules hold (``dprove``).

The reference history's commands reach the rest of the engine only through the two memories, so
the two parts together give the engine's ports. That step is read from ``rtl/anc_engine.sv``; it
is not part of a proof run. Fault cases: ``mutant_fault_refh_pair.patch`` (references written on
the even beats) breaks the pair property at step 11, and ``mutant_fault_refh_memory.patch`` (the
wrappers capture after writes) breaks the memory property at step 5.

A first proof of the whole, ``mutant_14`` on ``fp_refh`` (the ingress, the sequencer and both
wrappers with the tracking models, the reads and the read data compared in place of the write
commands), is undecided when the script's 900 s time-out ends it. It is kept as an open proof,
with its fault case ``mutant_fault_refh.patch`` (reference words written to slot n, not equal at
step 33), and runs only when named (``tests/formal/mutant_proofs.py mutant_14 fault_refh``).

ECO 1
=====

ECO 1 clears ``CTRL.adapt_en`` on a mic fault (doc/plan.rst, ECO 1). Its bench is the release's
with ``eco/eco1/bench.patch``: the test ``mic_fault`` (every fault position with CTRL = 3 and
CTRL = 1), chained into the run ``malformed_frames+mic_fault``, and a CTRL write after every mic
fault in the three tests that adapt after one. The sign-off's bench, coverage and mutants on ECO
1's configuration give the release's figures and its seven survivors, whose answers above hold
because the patch does not touch their lines (the proofs above were run on the release RTL).

- ``make eco1-adapting-frames`` holds the adapting frames of every release test to release 1.0,
  at 16 and 8 lanes.
- ``make eco1-new-logic-mutants`` mutates the patch's new lines: the missing clear, the clear of
  the whole register and the set in place of the clear are caught by ``mic_fault``.
- The write placed after the clear survives the bench, since a REG_WRITE and a mic fault never
  fall in one cycle. ``make eco1-mutant-proofs`` proves it equal to the ECO 1 RTL at the
  ingress's ports (``fp_ing``), with the set in place of the clear as its fault case.
- The bench test ``readback_pair`` fails on the release RTL and on ECO 1: a second READBACK
  accepted while the egress is busy replaces the first reply. It is listed in signoff/pending and
  runs as ``make eco1-readback-pair``.

Run records: runs/eco1_bench.rst and runs/eco1.rst.

ECO 2
=====

ECO 2 holds a READBACK header while an earlier READBACK is on its way to the reply buffer
(doc/plan.rst, ECO 2). Its bench is ECO 1's with ``eco/eco2/bench.patch``. Every READBACK header
in every test is checked against the earlier replies (none unsent, and no sooner than two cycles
after the latest reply's last beat), and ``readback_pair``, chained into the run
``readback_frame+readback_pair``, covers every pair of spaces with the second header offered in
t1, in t2 and in the cycle of the first reply's last beat, the egress free and held, the
acceptance cycles of a FRAME offered in t1 (t2) and first offered in t2 (t3), and a FRAME's
anti-noise packet between two replies. The sign-off's bench, coverage and mutants on ECO 2's
configuration give the release's figures and its seven survivors; the patch does not touch
their lines.

- ``make eco2-readback-pair`` runs ``readback_pair`` on ECO 2, where it passes, and on release
  1.1, where it fails at the first pair.
- ``make eco2-adapting-frames`` holds the adapting frames of every test to release 1.1 at 16 and
  8 lanes where the packet stream does not move. ``backpressure``, whose egress ready is drawn
  every cycle, parts after the first header that the one-cycle rule delays; the target then
  requires it to adapt after each mic fault.
- ``make eco2-new-logic-mutants``: the dropped term, its AND made an OR, every header held in the
  decode cycle and every header held until the buffer is empty are caught by ``readback_pair``.
- ``reply_immediate`` in place of ``reply_request`` survives the bench, since a memory READBACK
  also sets ``starts_work``, which closes the header anyway. ``make eco2-mutant-proofs`` proves
  it equal to the ECO 2 RTL at the ingress's ports, with the dropped term as its fault case.

Run records: runs/eco2_bench.rst and runs/eco2.rst.

Speed grade (release 2.0)
=========================

The speed grade runs release 1.2's RTL at ``clk_core`` = 8.1380 ns (doc/plan.rst, Speed grade
(122.88 MHz)). Its sources are ECO 2's patched sources with ``grade122/*.patch`` on top, which
changes only the period in constraints/func.sdc and in design.json and adds
``+period_ns=8.1380`` to each of the twelve bench runs. The RTL, the bench and the reference are
those of release 1.2, so the locked bench checks the same cycles with an 8.138 ns clock. Its
bounds are counted in cycles and do not move with the period (a header held at most 4,200 cycles
after an adapting FRAME at 16 lanes, ``header_hold_bound``).

The grade has its own design, so it gets its own sign-off bench, coverage and mutants, and its
layout gets its own equivalence, scan and four-state checks:

================================== ========================================================= ================================
Target                             What it checks                                            Result
================================== ========================================================= ================================
``make grade122-signoff-bench``    ``signoff --only lock,design,bench,coverage,mutants``     bench 15 of 15 items, coverage
                                   on signoff/anc_engine_122m.toml, a CI group of its own    3 of 3, mutants 2 of 2, 664 s
                                                                                             (64fb881)
``make grade122-equiv``,           the routed netlist (7_eco.odb) against the grade's RTL,   equivalent, 4,444 compare
``grade122-equiv-fault``           with ``scan_en`` and ``test_mode`` held at 0; the fault   points; the swap is found
                                   case swaps the data of two output register bits and must  (18b94fd)
                                   fail
``make grade122-scan-flush``       traces every chain of the routed netlist and shifts 72    16 chains, 17,745 flip-flops,
                                   bits through each in the simulator                        all flushed (18b94fd)
``make grade122-xcheck``           four-state run of the RTL from reset, with the lost-reset 6,277 cycles with known
                                   fault case                                                control outputs; the fault is
                                                                                             found from cycle 4 (ff01c89)
``make grade122-xcheck-netlist``   the same run on the routed netlist, with a clear pin tied pass; the fault is found
                                   off as its fault case                                     (18b94fd)
================================== ========================================================= ================================

In the bench run of 64fb881 every run passed at 8.138 ns (``clock/clk_core``: "the runs applied
8.138 ns"), with a frame of 4,149 cycles and a latency of 1,043 cycles, as in release 1.2.
Coverage gave lines 100% and branches 99.670%. Mutants gave 90% of all and 80% of the control
mutants, and the survivors are release 1.0's seven (10, 14, 15, 91, 99, 106 and 111), the same
changes on the same statements. Survivor 14 now stands at line 236 of ing_stream.sv, moved from
233 by the ECO patches (build/anc_engine_122m/bench_run.log, build/signoff_122m_bench/report.json).

The grade's record run (``signoff run signoff/anc_engine_122m.toml --record -j 8`` on the layout of
18b94fd, SIGNOFF PASS, runs/grade122.rst) made the bench, coverage and mutants again with the
same results and survivors. Its ``gatesim`` ran all twelve bench runs on the synthesized and on
the final netlist, each from four start states (24 of 24 items), and its ``equiv`` held the
final netlist to the synthesized one (6 of 6 items).

Not run for the grade:

- The survivors' proofs (``make mutant-proofs``, ``mutant-proofs-14``) were run on release 1.0's
  RTL, and ECO 1's and ECO 2's proofs of their new lines on their own RTL. No proof was run on
  the grade's sources. Their RTL files are ECO 2's, so the answers above stand, but no run shows
  it.
- The 8-lane bench and build (tests/run_lanes8.sh), the adapting-frame comparisons, the
  ``readback_pair`` runs against release 1.1 and the new-logic mutants of both ECOs were not
  run at 8.138 ns. They check cycles of the same RTL.
- No simulation with cell and wire delays was run. The netlist runs of ``gatesim`` use
  functional cell models without delays, and the layout's timing is left to sign-off's static
  timing at three corners.
- CI at 2.0 had its dry runs after this list was first written: 65 of 65 steps on a clean clone of
  851664f (runs/ci.rst, CI at 2.0).

Low-power layout (release 3.0)
==============================

The low-power layout runs release 1.2's function with clock gates added (doc/plan.rst, Low-power
layout (release 3.0)). Its sources are ECO 2's patched sources with ``lowpower/*.patch`` on top;
the constraints, the bench and its runs are release 1.2's. A gate changes no register's value in
any cycle only if its enable covers every load of the registers below it, and the bench's checks
see the values, not the cycle in which an internal register took them, so the layout's RTL is
also compared with release 1.2's, cycle by cycle:

================================== ========================================================= ================================
Target                             What it checks                                            Result
================================== ========================================================= ================================
``make lp-port-trace``             every bench run at 16 and 8 lanes on release 1.2's        24 of 24 runs equal, every bench
                                   sources and on the low-power ones; every port written at  passed (2832da4)
                                   each falling clock edge where one has changed
                                   (tests/port_monitor.sv) and the two traces compared
``make lp-register-trace``         the same at 16 lanes for the 707 gated registers, by      12 of 12 runs equal (2832da4)
                                   name (tests/register_monitor.sv)
``make lp-port-trace-fault``       a patch whose egress data gate lacks the term of a new    fails at cycle 21,581 of
                                   header (tests/cases/lp_rtl_no_header_load.patch) must     workload on m_axis_tdata
                                   fail the port trace
``make lp-gate-equiv``             each module that the patches change, proved equal to      7 of 7 module runs equivalent;
                                   release 1.2's RTL of it in mode func (scan_en held at 0),  the top's wiring proved at 16
                                   from reset, with a gate standing for the enable of its    and 8 lanes; 8 s (08f663b)
                                   registers: egr_stream, ing_stream, lane_mac, and
                                   hist_sequencer and rsw_reduce at 16 and 8 lanes; then
                                   the top's wiring, both tops with every submodule cut at
                                   its pins (lowpower/top_wiring_proof.py)
``make lp-gate-equiv-fault``       the module proof on the egress of                          egress not equivalent; the top
                                   tests/cases/lp_rtl_no_header_load.patch and the top's on   leaves cut_in.u_ing.scan_en
                                   tests/cases/lp_top_ing_scan_en_test_mode.patch must fail   unproven (08f663b)
``make lp-signoff-bench``          ``signoff --only lock,design,bench,coverage,mutants`` on  bench 15 of 15, coverage 3 of
                                   signoff/anc_engine_lp.toml, a CI group of its own         3, mutants 2 of 2, 793 s
                                                                                             (c46734c); the same in the
                                                                                             record run of 2832da4
``make lp-equiv``,                 the routed netlist against the low-power RTL, with its    pass (record run of 2832da4)
``lp-equiv-fault``                 fault case
``make lp-scan-flush``,            chains, four-state runs of the RTL and netlist            pass (record run of 2832da4)
``lp-xcheck``,
``lp-xcheck-netlist``
================================== ========================================================= ================================

In the record run coverage gave lines 100% and branches 99.679%, and mutants 86.7% of all and
80% of the control ones. The first register trace found the request copies and write entries
with an asynchronous reset that release 1.2's registers do not have; they went to zero one edge
early in the cycle that reset is asserted, which the port trace had not shown, and the reset was
taken out.

The proof of ``make lp-gate-equiv`` is one of equivalence in mode func only: with scan_en at 0,
from corresponding states (registers that no reset sets start equal in both designs), with the
twelve memories and the kit's cells at their pins, and with the clock gate read as the enable of
its flip-flops, which is what the gate does in a cycle-based model. The gate cell's own timing
and glitch freedom are sign-off's (``clocks``, ``constrained``). Shift is the scan flush's.
``u_spare_gate`` drives no register in the RTL, so the proof says nothing of the spare
flip-flops; the layout hangs them on its output.

Not run for the low-power layout: the 8-lane bench of ``make lanes8`` and the survivor proofs on
its sources (the port trace runs every test at 8 lanes against release 1.2, and the proof covers
8 lanes).
