=================
Integration notes
=================

anc_engine is hardened as one flat block and handed to chip integration as GDS, a LEF abstract,
the final netlist, SPEF at the slow and fast corners, the SDC per mode and Liberty timing models
for each mode at each corner. ``make views`` builds them into one folder, and "Hand-off views"
below says what each file is for. ``make check-views`` holds the views to the final layout and
to each other (runs/views.rst): no shape of the GDS and no LEF rectangle lies outside the die,
4,520.16 x 1,417.50 um. This note lists what the chip must provide and what it can rely on. The
port-level behaviour is in *anc_engine interface* (doc/interface.rst).

Placement and pins
==================

The block sits in the strip between the sensor hub (north) and the output mixer (south). Its
outline is a rectangle of about 3:1 with the long edges north and south. Ingress, ``clk_core``,
``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` pins are on the north edge; egress and
``scan_out`` pins on the south edge. No signal pin is on the east or west edge. Signal pins are on
Metal2 to Metal5; the block uses no layer above TopMetal1.

Power
=====

The block's supply pins are its TopMetal1 vertical straps (VDD and VSS), 4 um wide and running
the full height of the block: VDD centred at 32.4 um + k x 86.4 um from the west edge, VSS
43.2 um east of each VDD strap (``flow/config.mk``, ``TM1_*``; the LEF view gives the shapes).
TopMetal2 belongs to the chip, which must cross the block with TopMetal2 straps of both nets
and via them down to every TopMetal1 strap it crosses. The static IR drop figures of the block assume feed points at
those crossings; the pitch assumed is stated with each sign-off run in runs/. The block's share
of the 3% drop budget is what it measures from those points; the chip's grid down to them comes
on top.

Clock and reset
===============

- ``clk_core`` is 110.592 MHz from the audio PLL. The tree inside the block is balanced to its
  registers; the SRAM clock pins are clocked 0.5 to 0.8 ns early on a branch of their own. The
  Liberty models give the insertion delay.
- ``rst_n`` may be asserted at any time; it is released inside the block through a two-stage
  synchronizer. It must be held low for at least 2 cycles of a running ``clk_core``.
- ``rst_n`` of this block is also the stream reset of the hub's ingress port and of the mixer's
  egress port: after it, both streams restart at a packet header (doc/interface.rst, "Reset and
  clear").
- ``rst_n`` must be asserted after scan test, since shifting leaves arbitrary state in every
  register and memory contents are not cleared by scan.

Streams
=======

- Ingress: the hub must expect ``s_axis_tready`` to stay low for a whole frame's processing at a
  header. The longest time a header is held is one adapting FRAME (about 4,200 cycles at 16
  lanes, 38 us) plus a clear (1,024 cycles) if a CLEAR came first.
- Egress: the mixer should keep ``m_axis_tready`` high. An anti-noise packet that cannot start
  before the next frame's result is ready is replaced, and one that has started and is stalled
  makes the next result be discarded; both are counted in EGRESS_DROPS.

Test
====

``scan_en`` selects shift in every scan flip-flop and enables every clock gate. ``test_mode``
bypasses the reset synchronizer. 16 chains run from ``scan_in[i]`` to ``scan_out[i]``; the shift
clock is 20 MHz. The SRAM BIST ports are tied inactive inside the block.

Spare cells
====

The block holds 186 groups of spare cells for metal-only changes (doc/plan.rst, Spare cells):
per group two NAND2, two NOR2, two inverters, a MUX2, a buffer and a scan flip-flop, 152 um
apart over the band and 76 um apart over the register file and the control logic. Gate inputs
are tied low through the group's own tie cells and gate outputs are open. The flip-flops are on
``clk_core`` and on the scan chains. All are named ``spare_NNN_*`` in the netlist and the DEF.
=======
Hand-off views
==============

``make views`` writes the files below into build/anc_engine/views/. Its manifest.txt names, for
each file, the mode and corner it stands for, the script or target that made it and the commit of
the sources. The corners are those of the sign-off. The slow corner is 1.08 V and 125 C with
maximum RC (the extracted capacitance times 1.12), and the fast corner 1.32 V and -40 C with
minimum RC (times 0.88). Resistance is not scaled, and the cut resistances are the sign-off's
(Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohms).

========================== ====== ====== =====================================================
File                       Mode   Corner Use
========================== ====== ====== =====================================================
anc_engine.gds             all    all    layout for the chip's GDS merge
anc_engine.lef             all    all    abstract for placement and routing, with each pin's
                                         antenna data
anc_engine.v               all    all    final netlist without fill cells, for flat timing,
                                         LVS and equivalence at the chip
anc_engine_slow.spef       all    slow   parasitics of every net, for flat timing
anc_engine_fast.spef       all    fast   parasitics of every net, for flat timing
anc_engine_func.sdc        func   all    the block's constraints as sign-off reads them
anc_engine_shift.sdc       shift  all    the same for scan shift at 20 MHz
anc_engine_func_slow.lib   func   slow   timing model of the block
anc_engine_func_fast.lib   func   fast   timing model of the block
anc_engine_shift_slow.lib  shift  slow   timing model of the block
anc_engine_shift_fast.lib  shift  fast   timing model of the block
========================== ====== ====== =====================================================

The SPEF files are the ones that sign-off extracts (``make parasitics``), and the models are
written from them, so the chip's flat timing and its timing with the models see the same wires.

Timing models
-------------

We give one model a mode and corner, four in all, each with one cell ``anc_engine``. The chip
loads the pair of the mode that it times. Each was written in a session with only that corner's
libraries loaded, from the mode's SDC with the driving cell taken off ``clk_core`` (the data
inputs keep theirs), since the chip drives the clock with its own tree.

- Every output has a rising-edge arc from ``clk_core``, and every timed input has setup and hold
  arcs against it. There is no combinational arc from an input to an output.
- ``clk_core`` carries the clock insertion delay (``min_clock_tree_path`` and
  ``max_clock_tree_path``), the minimum period and the minimum pulse width. At the slow corner
  the insertion lies between 1.26 and 2.06 ns for a clock slew of 0.1 ns, and the minimum period
  of the functional model is 8.448 ns (9.042 ns less the worst setup slack, 0.594 ns).
- The delay arcs are written without the OCV derates and the setup and hold checks with them.
  The chip must derate the block's cell delays as those of any cell (0.95 early, 1.05 late) and
  leave its checks as they are.
- ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no model has an arc
  for them.

Port budgets
------------

The SDC views count the port budgets (3.6 ns at the ingress, 4.1 ns at the egress, 30% of the
period on the test ports and on every port in shift) from the clock arrival at a register inside
the block, which at_mean_arrival picks near the mean of all registers. A chip that times the
block by its model has no such pin, so it sets the budgets against ``clk_core`` and adds the
arrival below. The figures are the reference register's early and late arrival, measured from
the clock edge at the SDC's driver of ``clk_core`` (``make views-correlation``, layout of
09ab163).

====== ====================================================== ========= ========
Corner Reference register (clock pin)                         Early, ns Late, ns
====== ====================================================== ========= ========
slow   ``gen_lane[11].u_lane.gen_slot[7].slot_q[12]$_DFF_P_`` 1.877     2.075
fast   ``u_rsw.pair_sum[89]$_DFF_P_``                         0.840     0.928
====== ====================================================== ========= ========

An input's maximum delay takes the late arrival and its minimum the early one. An output's
maximum delay takes off the early arrival and its minimum the late one.

Reset at the boundary
---------------------

In functional mode ``rst_n`` is asynchronous. The SDC bounds its assertion with ``set_max_delay
-ignore_clock_latency`` of half a period, 4.521 ns, from the port with no removal check, and the
synchronizer releases it. Inside the block the path to the synchronizer's clear pins takes
0.645 ns at slow and 0.262 ns at fast, and the first stage's recovery is 0.223 ns at slow. The
chip must therefore bring an assertion of ``rst_n`` to the block's pin within 3.653 ns (slow) and
4.174 ns (fast) of the ``clk_core`` edge that it counts from, without clock latency. The
functional models carry a setup arc on ``rst_n``, which is that recovery check counted from the
clock pin, and no hold arc. That arc must not be combined with the bound above, which leaves the
clock latency out: in the wrapper of the correlation it gave 1.90 ns more slack than flat timing
at slow.

In shift mode ``test_mode`` bypasses the synchronizer and ``rst_n`` drives the flip-flops' clear
pins directly. The shift models carry setup and hold arcs on ``rst_n`` (recovery and removal
against ``clk_core``). With the tester's budget of 15 ns, flat timing gives recovery slack of
+27.184 ns and removal slack of +0.448 ns at slow, and +31.787 ns and +0.184 ns at fast. The
models agree within 6 ps.

Correlation with the layout
---------------------------

``make views-correlation``, which ``make signoff`` and CI run, times each model in a wrapper of
one instance, with the block's own SDC (reference arrivals as above), against flat timing of the
routed block on the same SPEF. For every port it compares the setup and the hold slack, and for
every output the latest and earliest clock-to-output delay. The flat slack is taken without the
reconvergence credit between the launching or capturing register and the reference register,
because that credit comes from the reference pin inside the block and no model can carry it
(up to 145 ps on these ports).

The tolerance of a figure is 10 ps, or 2% of the delay inside the block on that path where that
is larger. We derive it from what the model cannot reproduce:

- The model's tables hold each arc at the slews and loads at which the writer timed it, and the
  wrapper reads between those points. The linear reading errs by a small share of the arc's
  delay. On this layout it reached 8.6 ps on a clock-to-output delay of 2.79 ns (0.3%), so 10 ps
  covers the short paths and 2% the long ones with room.
- The model puts the wire of a port net into the pin capacitance. The chip's driver then sees
  one lump where flat timing sees a resistive net, and its delay grows with the wire. Every port
  of this block whose net carries less than 20 um of wire meets the 10 ps bound.
- The Liberty file keeps 10 fs and the reports 1 fs, which do not count.

A figure beyond the tolerance is an arc that does not stand for the layout, or a port net that
the model cannot stand for. ``make views-correlation-faults`` sees the check fail on a copy of the
models with one setup arc 0.1 ns later (-93.8 ps against 45 ps allowed).

Worst differences of the model from flat timing, in ps, on the layout of 09ab163:

====== ====== ========== ========== ======= ======= ==========================
Mode   Corner Latest     Earliest   Setup   Hold    ``scan_in[0]`` setup, hold
              clock to   clock to   slack   slack
              output     output
====== ====== ========== ========== ======= ======= ==========================
func   slow   +8.6       +6.7       -8.6    -7.4    -78.6, +63.4
func   fast   +6.1       +4.6       -6.1    -5.6    -39.2, +26.8
shift  slow   +8.6       +6.7       -8.6    -7.4    -78.6, +63.4
shift  fast   +6.1       +4.6       -6.1    -5.6    -39.2, +26.8
====== ====== ========== ========== ======= ======= ==========================

The setup and hold columns give the other ports, those that meet the tolerance.

Every port meets the tolerance but ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[2]``, so the
check fails. Their nets run 1,227, 1,026 and 831 um from the pin on the north edge to their
first buffer, and the model lumps 0.27 pF of wire into ``scan_in[0]`` at slow. At those pins the
model is pessimistic for setup by up to 79 ps and optimistic for hold by up to 64 ps at slow
(27 ps at fast). Until buffers sit at those pins, the chip must time them flat with the SPEF, or
keep 70 ps of hold margin on them. ``rst_n`` in functional mode is not compared, for the reason
given above.

What the views do not cover
---------------------------

- The switch of ``scan_en`` between shift and capture, and any change of ``test_mode``, is timed
  in neither mode, so no model has an arc for them. The chip must time them itself, or change
  them only while ``clk_core`` is stopped.
- The models were compared with flat timing at the SDC's driver (``sg13g2_buf_4``) and load
  (20 fF) only, not over the range of their tables.
- Of the LEF's antenna data, only each pin's gate and diffusion area are checked against the
  layout. The partial metal areas and the largest ratios that the abstract also gives are not.
- The SPEF views are checked by design name and nets, not by value.

