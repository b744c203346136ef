=================
Integration notes
=================

anc_engine is one flat hard block of 4,520.16 x 1,417.50 um on IHP SG13G2, clocked by
``clk_core`` at 110.592 MHz. It sits in the strip between the sensor hub (north) and the output
mixer (south), with its long edges north and south. It uses Metal1 to TopMetal1 over its whole
area and draws nothing on TopMetal2, which is left to the chip for the supply grid. The
port-level behaviour is in *anc_engine interface* (doc/interface.rst). ``make views`` builds the
views handed to the chip and ``make check-views`` holds them to the layout (runs/views.rst).
Release 2.0 is the same function laid out anew at 122.88 MHz (`Speed grade 122.88 MHz (release
2.0)`_).

These notes give what the chip must provide and what it can rely on. Figures that depend on
the layout come from the runs listed in `Runs behind the figures`_ and name their run.

Pins
====

All 106 signal pins are on the north and south edges, and none is on the east or west edge.
Ingress, ``clk_core``, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` are on the north
edge, in the 72 um channel between the MODEL and TAP2 macros. Egress and ``scan_out`` are on the
south edge, in the gap between MICH and TAP6. In the layout of ``make pin-table`` the pins are
on Metal2 and Metal4, 0.20 um wide and 0.72 um deep and at least 0.96 um apart on one layer,
and a Metal2 and a Metal4 pin often share an x position. The north pins lie between
x = 2,627.52 and 2,688.96 um and the south pins between x = 2,294.40 and 2,361.60 um.

The table below is written by ``make pin-table`` (flow/pin_table.tcl) from the routed database,
and the target stops if any port lacks a pin or a pin shape. ``make pin-table-faults`` sees it
stop on a copy of the database with a port's pin removed and on one with a pin left without a
shape. The table is ordered by edge and then by position from west to east.

.. include:: pin_table.rst

Supply
======

Block straps
------------

The supply pins are the block's TopMetal1 straps at the end of the pin table, 52 for VDD and
52 for VSS, 4 um wide and running the full height of the block. VDD straps are centred at
32.4 um + k x 86.4 um from the west edge and VSS straps 43.2 um east of each (``TM1_*`` in
flow/config.mk). The block's grid below them is Metal5 straps, 2 um wide every 52.92 um, and
Metal1 rails, joined to every TopMetal1 strap of their net through via stacks (doc/plan.rst,
Power).

What the chip must provide
--------------------------

- TopMetal2 straps of both nets running east-west across the whole block, VDD and VSS
  alternating, with a pitch of at most 100 um per net. The IR figure below assumes VDD straps at
  y = 25 + k x 100 um and VSS straps at y = 75 + k x 100 um, so every TopMetal1 strap is crossed
  14 times by its own net: 728 feed points per net (signoff/anc_engine.power.toml, written by
  ``make power-sources`` from the routed database).
- TopVia2 at every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net. A 4 um
  strap holds two columns of TopVia2: two 0.9 um cuts (TV2.a) 1.06 um apart (TV2.b) take
  2.86 um of the 3.0 um left inside the 0.5 um TopMetal1 enclosure (TV2.c).
- The chip's own drop from its supply to those crossings. The 3% per rail budget covers the
  block's drop from the crossings plus the chip's, and the block uses the share given in
  `Power and IR drop`_.

TopMetal2 spacing
-----------------

The kit's rule TM2.bR sets 5 um between TopMetal2 lines where at least one of them is wider than
5 um and the two run side by side for more than 50 um. The minimum TopMetal2 width is 2 um
(TM2.a) and the minimum space otherwise is 2 um (TM2.b). The chip's straps cross the whole block,
so every strap wider than 5 um must keep 5 um from the next TopMetal2 shape, strap or signal.
With VDD and VSS straps 50 um apart centre to centre, straps up to 45 um wide meet the rule.
Note that the kit's DRC deck runs TM2.bR only among its recommended rules, so a run with the
main rules alone will not flag it.

Power and IR drop
-----------------

Power at the workload comes from the whole sign-off of commit 24cba27 (runs/signoff.rst), the
bench's ``test=workload``
run over its window of five frame periods at the real rate (1.25 ms, after 191 prefill frames,
with adaptation and leakage on).

========================================= ==============================================
Figure                                    Value
========================================= ==============================================
Power, typical corner (1.20 V, 25 C)      23.26 mW (29,071 nJ over 1,249,966 ns)
Internal, switching, leakage              16.37 mW, 6.85 mW, 0.034 mW
Clock, sequential, combinational, macros  8.75 mW, 10.42 mW, 2.78 mW, 1.31 mW
Static drop, VDD                          1.86 mV (0.155%)
Static drop, VSS                          1.43 mV (0.12%)
Budget per rail                           3%, 36 mV
========================================= ==============================================

The activity comes from a run without cell delays, so glitch power is not included. The block
takes 1.86 mV of the 36 mV, which leaves the chip 34.1 mV on VDD and 34.6 mV on VSS from its
supply to the crossings. The worst drop on both nets lies in the north pin channel near
(2,679, 1,370) um, beside the clock tree's root (build/signoff/ir/VDD.voltage.csv and
VSS.voltage.csv of the same run).

The static drop is measured with ideal sources at the 728 feed points of each net and no
resistance above them, so the chip's TopMetal2 grid and its vias are not in the figure.

Clock
=====

``clk_core`` enters at one pin on the north edge and drives one tree. The tree balances the
registers and clock gates among themselves. The 12 SRAM clock pins are on a branch of their own
that reaches them 0.5 to 0.8 ns before the registers that capture their read data
(runs/clock_tree.rst). The chip sees only the register insertion delay.

The constraints count every port budget from the clock arrival at the register nearest the mean
register arrival (``at_mean_arrival`` in constraints/func.sdc). The chip must therefore balance
the clock of its registers that face the block to the block's ``clk_core`` pin plus the mean
register insertion delay below: 2.041 ns at the slow corner and 0.938 ns at the fast one. The
difference between the corners, 1.103 ns, appears as skew at the ports where the chip's own
tree does not scale the same way.

Figures of ``make reports`` on the layout of commit 24cba27, on the SPEFs of ``make
parasitics`` (maximum RC at slow, minimum RC at fast, made as sign-off extracts;
build/anc_engine/reports/func_slow_corner_rc.txt and func_fast_corner_rc.txt; mode ``shift``
gives the same arrivals):

================================= ======================== =========================
Figure                            Slow (1.08 V, 125 C)     Fast (1.32 V, -40 C)
================================= ======================== =========================
Register insertion delay, mean    2.041 ns                 0.938 ns
Register insertion delay, range   1.904 to 2.132 ns        0.861 to 0.979 ns
Register skew                     0.227 ns                 0.118 ns
Memory clock pins, range          1.367 to 1.408 ns        0.586 to 0.617 ns
Memory lead over capture          0.625 to 0.714 ns        0.321 to 0.360 ns
Clock pins                        17,743 registers, 12     same
                                  memories
================================= ======================== =========================

Reset
=====

- ``rst_n`` is active low and may be asserted and released at any time. It clears the two
  flip-flops of the synchronizer ``u_sync`` asynchronously, and through them every other
  flip-flop at once. The engine leaves reset on the second rising edge of ``clk_core`` after
  ``rst_n`` rises, or on the third where the release misses the bound below
  (`Reset at the boundary`_).
- The minimum reset pulse is 2 cycles of a running ``clk_core`` (18.1 ns). A shorter pulse is
  not supported.
- In mode ``func`` the path from the ``rst_n`` pin to the synchronizer's clear pins is held to
  half a period (4.52 ns) inside the block. The bound ends on their recovery check, so it times
  the release. The assertion has no timing requirement, and removal is not checked.
- With ``test_mode`` high a kit multiplexer in the synchronizer (``u_sync.u_bypass``) passes
  ``rst_n`` straight to every flip-flop's clear, so the tester controls reset directly. In mode
  ``shift`` ``rst_n`` is timed like the other test inputs.
- ``rst_n`` of this block is also the stream reset of the hub's ingress port and the mixer's
  egress port. After it both streams restart at a packet header (doc/interface.rst, "Reset and
  clear").
- After reset the engine clears its memories for 1,024 cycles, and the first header can be
  accepted on the 1,026th rising edge after ``rst_n`` rises.

Streams
=======

The ingress budget is 3.6 ns of input delay on ``s_axis_*`` and output delay on
``s_axis_tready``. The egress budget is 4.1 ns of output delay on ``m_axis_*`` and input delay
on ``m_axis_tready``. Every stream output is driven from a flip-flop.

- Ingress: the hub must expect ``s_axis_tready`` to stay low for a whole frame's processing at a
  header. The longest time a header is held is one adapting FRAME (about 4,200 cycles at 16
  lanes, 38 us) plus a clear (1,024 cycles) if a CLEAR came first.
- Egress: the mixer should keep ``m_axis_tready`` high. An anti-noise packet that cannot start
  before the next frame's result is ready is replaced, and one that has started and is stalled
  makes the next result be discarded. Both are counted in EGRESS_DROPS.
- READBACK (known fault of release 1.0 and ECO 1, closed in ECO 2): in releases 1.0 and 1.1 a
  register READBACK (space 0 or 3) that is accepted while the egress is sending another packet
  can have its reply replaced by a second READBACK, because ``s_axis_tready`` returns two cycles
  after the header, before the first reply has reached the reply buffer (runs/eco1_bench.rst,
  bench test ``readback_pair``). With those releases the host must not send a READBACK header
  before the reply of the previous READBACK has arrived. Release 1.2 holds the second header
  itself, and the rule is withdrawn for it (`ECO 2 (release 1.2)`_).

Test
====

The block is full scan with 16 chains. In mode ``shift`` (constraints/shift.sdc) ``scan_en`` and
``test_mode`` are both high and the shift clock is 20 MHz (50 ns). Every input and output is
given 30% of the period, 15 ns, for the tester. ``scan_en`` selects the scan input of every
flip-flop and enables every clock gate. In functional use ``scan_en`` and ``test_mode`` are held
low and ``scan_in`` is ignored.

The chains of the layout of commit 24cba27, traced by ``make scan-flush``
(build/checks/scan/trace.log) and each flushed with 72 bits in the same run:

========= =============== ================ ============ =============
Chain     Input           Output           Flip-flops   Polarity
========= =============== ================ ============ =============
0         ``scan_in[0]``  ``scan_out[0]``  1,108        not inverting
1 to 5    ``scan_in[i]``  ``scan_out[i]``  1,109 each   not inverting
6         ``scan_in[6]``  ``scan_out[6]``  1,109        inverting
7, 8      ``scan_in[i]``  ``scan_out[i]``  1,109 each   not inverting
9         ``scan_in[9]``  ``scan_out[9]``  1,109        inverting
10 to 15  ``scan_in[i]``  ``scan_out[i]``  1,109 each   not inverting
========= =============== ================ ============ =============

The chains hold all 17,743 flip-flops, the 185 spare flip-flops among them. A load or an
unload takes 1,109 shift cycles, 55.5 us at 20 MHz. The register file's storage flip-flops hand
the chain on from Q_N. Chain 6 holds 249 of them and chain 9 holds 85, so both chains invert
(build/checks/scan/chain_members.txt of the same run). The order of the flip-flops comes from
placement and will change with every layout, and so will the polarity.

The SRAMs are on no chain. Their enables and addresses come from flip-flops on the chains, so
shifting can leave arbitrary data in them as well as in every register. ``rst_n`` must therefore
be asserted after scan test, and the clear that follows reset writes every memory word to zero.
The SRAMs' BIST ports are tied inactive inside the block, so the chip has no access to test
them.

Spare cells
===========

The block holds 185 groups of spare cells for metal-only changes (doc/plan.rst, Spare cells).
A group has two NAND2, two NOR2, two inverters, a MUX2, a buffer (sg13g2_buf_2), a scan
flip-flop (sg13g2_sdfrbpq_1) and its two tie-low cells and one tie-high cell. The groups stand
132 um apart over the die and 66 um apart in the window (1,433, 207) to (3,060, 1,013) um over
the control units and around the register file, and none inside the register file's region.
They take 28,196 um2, 1.46% of the other cells' area (``make check-floorplan`` and the global
placement log of ``make final`` at 24cba27).

- Gate inputs are tied low and gate outputs are open. The gates are dont-touch.
- The flip-flops have D tied low and RESET_B tied high, run on ``clk_core`` and are on the scan
  chains.
- Every spare cell is named ``spare_NNN_*`` in the netlist and the DEF.

Halos and keep-outs
===================

Inside the block (flow/floorplan.tcl):

- Every macro keeps a 40 um halo without cells along its pin edge.
- The four corners beside REFH0 and REFH1 and the 10 um gaps between neighbouring strip macros
  hold no rows.
- The north pin channel, 72 um wide between MODEL and TAP2, carries a soft blockage, so only
  buffers are placed there.
- The register file is an exclusive region of 448,883 um2 at the middle of the band.
- No row lies along the north or south edge, so the nearest rail there is centred one row
  height, 3.78 um, inside the outline.

``make check-floorplan`` at 24cba27 found no cell in the 12 pin-edge halos, no signal pin within
0.5 um of the 104 TopMetal1 strap columns, and 66.1% of the rows' area in cells.

For the chip, the block's shapes reach its outline. REFH0 and REFH1 abut the west and east
edges, the TopMetal1 straps run to the north and south edges and the pins lie on them. The chip
keeps its own shapes at the kit's spacing from the outline on every layer up to TopMetal1, and it
routes nothing but TopMetal2 over the block.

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
  the insertion lies between 1.27 and 2.00 ns for a clock slew of 0.1 ns, and the minimum period
  of the functional model is 8.517 ns (``make views`` at commit 24cba27).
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
commit 24cba27).

====== ====================================================== ========= ========
Corner Reference register (clock pin)                         Early, ns Late, ns
====== ====================================================== ========= ========
slow   ``gen_lane[15].u_lane.a_op[10]$_DFF_P_``               1.846     2.040
fast   ``gen_lane[3].u_lane.w_hold[11]$_DFF_P_``              0.849     0.938
====== ====================================================== ========= ========

An input's maximum delay takes the late arrival and its minimum the early one. An output's
maximum delay takes off the early arrival and its minimum the late one.

Reset at the boundary
---------------------

In functional mode ``rst_n`` is asynchronous. The SDC bounds the path from the port to the
synchronizer's clear pins with ``set_max_delay -ignore_clock_latency`` of half a period,
4.521 ns, and checks no removal. The clear pin of the synchronizer's flip-flops (``RESET_B`` of
``sg13g2_sdfrbpq_1``) has recovery and removal checks on its rising edge only, and its falling
edge has only the clear arc to ``Q``, which carries no check. The bound therefore ends on the
recovery check and times the release of ``rst_n``. The assertion has no timing requirement.

Inside the block the path to the clear pins takes 0.664 ns at slow and 0.258 ns at fast, and the
first stage's recovery is 0.223 ns at slow. A release that reaches the block's pin within
3.638 ns (slow) and 4.181 ns (fast) of the ``clk_core`` edge that it counts from, without clock
latency, meets the recovery check, and the engine leaves reset on the second rising edge after
the release (``make views-correlation`` at commit 24cba27). A release that misses the bound can
leave the first stage metastable. The second stage still holds 0 from the reset, so the
synchronizer resolves it, and the engine leaves reset on the second or the third edge. The
streams do not depend on that edge, since ``s_axis_tready`` stays low until the clear after
reset has ended. The chip may therefore treat the release of ``rst_n`` as asynchronous too, and
needs to time it against the bound only where it counts cycles from the release.

The functional models carry a setup arc on ``rst_n``, which is the same recovery check counted
from the clock pin, and no hold arc. That arc must not be combined with the bound above, which
leaves the clock latency out: in the wrapper of the correlation it gave 1.81 ns more slack than
flat timing at slow.

In shift mode ``test_mode`` bypasses the synchronizer and ``rst_n`` drives the flip-flops' clear
pins directly. The shift models carry setup and hold arcs on ``rst_n`` (recovery and removal
against ``clk_core``). With the tester's budget of 15 ns, flat timing gives recovery slack of
+28.114 ns and removal slack of +0.399 ns at slow, and +32.163 ns and +0.156 ns at fast. The
models agree within 3 ps.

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

Worst differences of the model from flat timing, in ps, on the layout of commit 24cba27
(``make views-correlation``):

====== ====== ========== ========== ======= =======
Mode   Corner Latest     Earliest   Setup   Hold
              clock to   clock to   slack   slack
              output     output
====== ====== ========== ========== ======= =======
func   slow   +9.6       +4.2       -9.6    -4.7
func   fast   +3.8       +2.7       -3.8    -3.2
shift  slow   +9.6       +4.2       -9.6    -4.7
shift  fast   +3.8       +2.7       -3.8    -3.2
====== ====== ========== ========== ======= =======

Every port meets the tolerance, 306 figures of 103 ports in mode ``func`` and 308 in ``shift``.
On the layout of 09ab163 ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[2]`` did not: their nets
ran 1,227, 1,026 and 831 um from the pins to the first buffer, and the model lumped that wire
into the pin (up to 79 ps pessimistic for setup and 64 ps optimistic for hold at slow). The
clock-tree stage now puts a buffer beside the pin of every input whose loads lie over 200 um
away (runs/views.rst, Port buffers). ``rst_n`` in functional mode is not compared, for the reason
given above.

What the views do not cover
---------------------------

- In release 1.0 the switch of ``scan_en`` between shift and capture, and any change of
  ``test_mode``, is timed in neither mode, so no model has an arc for them. The chip must time
  them itself, or change them only while ``clk_core`` is stopped. ECO 1 times ``scan_en`` in
  mode ``shift`` (`ECO 1 (release 1.1)`_); ``test_mode`` stays untimed.
- The models were compared with flat timing at the SDC's driver (``sg13g2_buf_4``) and load
  (20 fF) only, not over the range of their tables.
- Of the LEF's antenna data, only each pin's gate and diffusion area are checked against the
  layout. The partial metal areas and the largest ratios that the abstract also gives are not.
- The SPEF views are checked by design name and nets, not by value.

Not checked or not provided
===========================

- The layout of these runs (24cba27) passed the whole sign-off (runs/signoff.rst). The kit's
  extra DRC rules are not part of it (runs/drc_extra.rst).
- The chip's TopMetal2 grid is not part of the block and was not checked. The IR figure assumes
  ideal feed points at the crossings of `What the chip must provide`_.
- The static drop is the only supply check. No dynamic drop or electromigration analysis was run.
- The kit's extra DRC rules and its density rules are not run by the sign-off. The block draws
  no metal or diffusion fill; its rows hold the kit's filler cells only. Run by hand on the layouts
  of releases 1.0 and 1.1, the density rules fail every minimum global density but GatPoly's
  (Activ 32.23%, GatPoly 18.62%, Metal1 31.21%, Metal2 21.10%, Metal3 25.75%, Metal4 25.13%,
  Metal5 15.01%, TopMetal1 9.20%, TopMetal2 0%, at release 1.0; Metal3 25.76% at 1.1; the kit asks at least 35%, 15% on GatPoly and
  25% on the top metals), and the 25% coverage of the 800 x 800 um windows on Metal2 (33 of 33
  windows below), Metal3 (21), Metal4 (27) and Metal5 (32); no layer is over a maximum
  (runs/drc_density.rst). The chip's fill must cover the block on every layer from Activ to
  TopMetal2, and its timing with fill was not analysed.
- The SRAMs are black boxes in DRC and LVS, their timing is the kit's Liberty and they cannot be
  tested from the chip.
- The clock figures come from the project's own extraction made as sign-off's at its two RC
  corners, not from sign-off's SPEF files themselves (runs/corner_parasitics.rst). The
  constraints set no clock slew limit, so no clock slew is checked by the project's reports.
- Only the modes ``func`` and ``shift`` are constrained. In release 1.0 scan capture
  (``scan_en`` low, ``test_mode`` high) is not timed; ECO 1 times it at the 20 MHz shift clock.
  At-speed test is timed in neither.

ECO 1 (release 1.1)
===================

ECO 1 is a metal-only change of release 1.0. Cells, their places, the fill and the pins are
those of release 1.0, so the LEF abstract, the pin table and the floorplan data above stay
valid.

Behaviour
---------

A committed FRAME whose mic beats are missing, the case that MIC_ERRORS counts, now also clears
CTRL.adapt_en, so adaptation stops until the host writes CTRL again (*anc_engine interface*,
FRAME and Registers, as patched by ECO 1). CTRL.leak_en, MU, LAMBDA, the counters and the
anti-noise are unchanged. A host that used to rely on adaptation running on after a microphone
fault must write CTRL after reading MIC_ERRORS.

Masks
-----

================================== ===================================================
Changed                            Metal1, Via1, Metal2, Via2, Metal3
Unchanged                          the base layers (wells, diffusion, poly, contacts),
                                   Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
================================== ===================================================

Five nets are rerouted (sign-off ``frozen``, nets_rerouted 5), all on the changed layers.

Spare cells
-----------

ECO 1 uses one NOR2 of group ``spare_130`` (``spare_130_nor2_2``, near the ingress registers at
(2,844, 990) um). The other 184 groups are untouched, and ``spare_130`` keeps its second
NOR2, two NAND2, two inverters, MUX2, buffer and flip-flop (runs/eco1.rst).

Scan enable in mode shift
-------------------------

ECO 1's shift constraints no longer hold ``scan_en`` by case analysis, and ``test_mode`` stays
at 1. ``scan_en`` has the tester's budget of the other ports, 15 ns late and 0 ns early from the
mean register clock arrival. Both its edges are timed to the scan enable of all 17,743 scan
flip-flops and the test enable of all 371 clock gates, so the chip can switch ``scan_en``
between shift and capture with ``clk_core`` running at the 20 MHz shift clock, within that
budget. Capture is timed at 20 MHz as part of mode ``shift``, and at-speed capture is not
constrained.

========================================= ======================== =======================
Figure (``make eco1-scan-enable``)        Slow (1.08 V, 125 C)     Fast (1.32 V, -40 C)
========================================= ======================== =======================
Worst setup slack from ``scan_en``        +25.538 ns               not the bound
Worst hold slack from ``scan_en``         not the bound            +0.546 ns
Latest arrival at a network pin           8.290 ns                 3.017 ns
Worst slew in the network                 1.493 ns                 0.573 ns
Network (both corners)                    2,280 buffers, 976         17 levels
                                          inverters
========================================= ======================== =======================

The shift models of ECO 1 carry setup and hold arcs on ``scan_en``. The pin has no buffer beside
it, since release 1.0 held it in every mode, so the model puts its 2.1 mm port net into the pin
capacitance of 0.436 pF. Its hold slack is 84.8 ps above flat timing at slow and 53.9 ps at
fast, beyond the tolerance of ``make eco1-views-correlation`` (listed in signoff/pending). A chip
that times the block by its shift model must keep that margin on ``scan_en`` hold, or time the
block flat. A port buffer would mend it, but it is a new cell and the port net runs on Metal4
and Metal5, which ECO 1 keeps unchanged.

Views
-----

``make eco1-views`` writes ECO 1's views into build/eco1/views with their manifest, the models
from ECO 1's constraints; ``make eco1-check-views`` holds them to the ECO layout, and
``make eco1-pin-table`` finds the pin table equal to doc/pin_table.rst.

ECO 2 (release 1.2)
===================

ECO 2 is a metal-only change of release 1.1. Cells, their places, the fill and the pins are
still those of release 1.0, so the LEF abstract, the pin table and the floorplan data above stay
valid (``make eco2-pin-table`` finds the table unchanged).

Behaviour
---------

A READBACK header is accepted only when the reply buffer is empty and no earlier READBACK is on
its way to it, so every reply is sent once, complete and in request order (*anc_engine
interface*, READBACK headers, as patched by ECO 2). One timing changes for other headers: after
a register READBACK accepted in t0, a header first offered in t2 is accepted in t3, one cycle
later than in release 1.1; one offered in t1 is still accepted in t2. FRAME, loads, CLEAR,
REG_WRITE, the counters and the anti-noise packets are otherwise unchanged. A host for release
1.2 may send READBACK headers back to back; the rule of one READBACK at a time stays for
releases 1.0 and 1.1.

Masks
-----

================================== ===================================================
Changed against release 1.1        Metal1, Via1, Metal2, Via2, Metal3
Changed against release 1.0        Metal1, Via1, Metal2, Via2, Metal3 (ECO 1 and ECO 2)
Unchanged                          the base layers (wells, diffusion, poly, contacts),
                                   Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
================================== ===================================================

Four nets are rerouted against release 1.1 and nine against release 1.0 (sign-off ``frozen``,
nets_rerouted), all on the changed layers. Release 1.2 changes no mask that release 1.1 did not
already change.

Spare cells
-----------

ECO 2 uses the MUX2 of group ``spare_182`` (``spare_182_mux2_1``, beside the ingress's READY
logic at (2,786, 926) um). ECO 1 used a NOR2 of ``spare_130``, so 183 of the 185 groups are
untouched. ``spare_182`` keeps its two NAND2, two NOR2, two inverters, buffer and flip-flop, and
``spare_130`` its second NOR2, two NAND2, two inverters, MUX2, buffer and flip-flop
(runs/eco2.rst).

Scan and views
--------------

ECO 2 times ``scan_en`` in mode ``shift`` as ECO 1 does, with the same figures
(``make eco2-scan-enable``: setup +25.538 ns at slow, hold +0.546 ns at fast). Its shift models
keep ECO 1's ``scan_en`` hold margin over flat timing, 84.8 ps at slow and 53.9 ps at fast
(listed in signoff/pending). ``make eco2-views`` writes ECO 2's views into build/eco2/views, and
``make eco2-check-views`` holds them to the ECO layout.

Speed grade 122.88 MHz (release 2.0)
====================================

Release 2.0 is release 1.2's function laid out anew with ``clk_core`` at 122.88 MHz (8.1380 ns),
in release 1.2's outline and with its pins. The RTL, the bench and its reference are release
1.2's. Only the period in the functional constraints and the bench's clock change
(``grade122/*.patch``), and no RTL change was needed to close timing. Cells, their places, the
clock tree and the wires are new. The figures below that depend on the layout are from the
grade's layout of commit 18b94fd (``make grade122-layout``, DEF c207a226...), which passed the
whole sign-off (``signoff run signoff/anc_engine_122m.toml --record -j 8``, SIGNOFF PASS with 30
checks, runs/grade122.rst), and each names its run.

What stays as in release 1.2
----------------------------

- Function and interface. The behaviour is release 1.2's, with ECO 1's mic-fault rule and ECO
  2's READBACK rule (*anc_engine interface* as patched by both). A host for release 1.2 works
  unchanged.
- Ports and pins. The floorplan takes every signal pin from release 1.2's DEF, which the flow
  first holds to its recorded digest (42fe0ba9..., runs/release_1_2_def.sha256). ``make
  grade122-pin-table`` finds the grade's pin table equal to release 1.2's, supply straps included,
  so doc/pin_table.rst holds for release 2.0 (layout of 18b94fd). Sign-off's ``frozen`` check finds ports, pins, pin
  order and outline unchanged against release 1.2's DEF (4 of 4 items in the record run).
- Outline and supply. The block is 4,520.16 x 1,417.50 um with the same 52 VDD and 52 VSS
  TopMetal1 straps. What the chip must provide (`Supply`_) and the TopMetal2 spacing rule are
  unchanged, and the IR figure below uses the same 728 feed points per net.
- Scan. 16 chains, the modes ``func`` and ``shift``, the 20 MHz shift clock and the tester's 15 ns
  budget are unchanged. The chains' order and polarity come from the new placement (`Test at
  122.88 MHz`_).
- Spare-cell plan. The groups, their cells, the tie-offs, the naming and the rule that places them
  are release 1.0's. The new placement gives 187 groups instead of 185 (`Spare cells at 122.88
  MHz`_).
- Interface timing in cycles. Reset takes at least 2 cycles, the engine leaves it on the second
  rising edge after ``rst_n`` rises, the clear takes 1,024 cycles and the first header is
  accepted on the 1,026th edge. At 8.138 ns the bench measures a frame of 4,149 cycles and a
  latency of 1,043 cycles, as release 1.2 does at 9.0422 ns (record run).

Times
-----

The same cycles take less time. The ingress and egress budgets outside the block stay in ns, and
the budgets that the constraints derive from the period (test ports, ``rst_n``) shrink with it.

========================================= ==================== ====================
Figure                                    Release 1.2          Release 2.0
                                          (9.0422 ns)          (8.1380 ns)
========================================= ==================== ====================
``clk_core``                              110.592 MHz          122.88 MHz
Minimum reset pulse, 2 cycles             18.1 ns              16.3 ns
Memory clear after reset, 1,024 cycles    9.26 us              8.33 us
Frame, 4,149 cycles                       37.5 us              33.8 us
Latency, 1,043 cycles                     9.431 us             8.488 us
Latency limit, 1,064 cycles               9.621 us             8.659 us
Ingress budget outside the block          3.6 ns               3.6 ns
Egress budget outside the block           4.1 ns               4.1 ns
Test ports in mode func, 30% of period    2.713 ns             2.441 ns
``rst_n`` release bound, half period      4.521 ns             4.069 ns
========================================= ==================== ====================

The longest time that the ingress holds a header is one adapting FRAME, 4,149 cycles in the bench
(33.8 us), plus a clear of 1,024 cycles if a CLEAR came first.

Timing at 122.88 MHz
--------------------

Worst slack of the whole block at each corner, from the record run (release 1.2's from ECO 2's
record run, runs/signoff.csv and build/signoff_eco2_record/report.json):

=================================== ============ ============ ============ ===================
Check                               Slow         Typical      Fast         Release 1.2 (slow,
                                                                           typical, fast)
=================================== ============ ============ ============ ===================
Setup and recovery, ``func``        +0.082 ns    +1.558 ns    +2.377 ns    +0.545, +2.631,
                                                                           +3.233 ns
Hold, modes ``func`` and ``shift``  +0.261 ns    +0.144 ns    +0.075 ns    +0.212, +0.133,
                                                                           +0.075 ns
Setup and recovery, ``shift``       +27.566 ns   +30.325 ns   +31.855 ns   +25.483, +29.192,
                                                                           +31.291 ns
=================================== ============ ============ ============ ===================

The worst slack of each group of ports in mode ``func``, from the same run
(build/signoff_122m_record/timing/func/\*/sta.tsv):

=================== ============ ============================== =================
Ports               Budget       Setup, slow (ns)               Hold, fast (ns)
                    outside (ns)
=================== ============ ============================== =================
Ingress inputs      3.6          +0.434 (``s_axis_tdata`` to    +0.119
                                 ``s_axis_tready``'s register)
``s_axis_tready``   3.6          +2.886                         +0.374
Egress outputs      4.1          +1.210                         +0.345
``m_axis_tready``   4.1          +0.082 (to                     +0.265
                                 ``u_egr.m_axis_tdata[17]``)
``scan_in``         2.441        +2.150                         +0.148
``scan_out``        2.441        +1.950                         +0.280
``rst_n``           4.069 (max   +0.124 (recovery of            not checked
                    delay)       ``u_sync.stage2``)
=================== ============ ============================== =================

The path from ``m_axis_tready`` into the egress data registers is the block's worst setup path
at 8.138 ns, and the ingress inputs keep 0.434 ns. Both hold only while the chip keeps within its
budgets of 4.1 ns and 3.6 ns. In release 1.2 the same groups had +1.662 ns and +2.245 ns
(doc/plan.rst, Ports).

Reset at 122.88 MHz
-------------------

Inside the block the path from ``rst_n`` to the synchronizer's clear pins takes 1.628 ns at slow
and 0.641 ns at fast, against 0.664 ns and 0.258 ns in release 1.2, and the bound is half the
shorter period. A release of ``rst_n`` therefore meets the synchronizer's recovery check when it
reaches the block's pin within 2.222 ns (slow) and 3.346 ns (fast) of the ``clk_core`` edge that
it counts from, without clock latency, where release 1.2 allowed 3.638 ns and 4.181 ns
(``make grade122-views-correlation`` on the layout of 18b94fd). The record run gives the recovery
check at the synchronizer +0.124 ns at slow. The rest of `Reset`_ and `Reset at the boundary`_
holds: the assertion has no timing requirement, and a release that misses the bound leaves reset
at most one edge later.

Clock at 122.88 MHz
-------------------

The tree is built anew. The memories' own branch led their capture registers by only 0.50 ns (commit
1cf8e00), so the clock gates of the capture registers take ``sg13g2_buf_2`` delay stages that clock
them later (``SRAM_CAPTURE_DELAY_BUFFER`` in grade122/config.mk, 41 stages in the final DEF). The
flow holds the lead between 0.80 and 1.20 ns. The chip still sees only the register insertion delay.
The capture registers now lie about 1 ns after the memory clock pins, which widens the registers'
range and skew against release 1.2.

Figures of ``make grade122-reports`` on the layout of 18b94fd, on the grade's sign-off extracts
(maximum RC at slow, minimum RC at fast; build/anc_engine_122m/reports/func_slow_corner_rc.txt
and func_fast_corner_rc.txt; mode ``shift`` gives the same arrivals), with release 1.2's from
`Clock`_ (release 1.2 keeps release 1.0's tree):

================================= ================== ================== ================ ================
Figure                            Slow, 2.0          Fast, 2.0          Slow, 1.2        Fast, 1.2
================================= ================== ================== ================ ================
Register insertion delay, mean    2.087 ns           0.963 ns           2.041 ns         0.938 ns
Register insertion delay, range   1.946 to 2.577 ns  0.890 to 1.201 ns  1.904 to 2.132   0.861 to 0.979
                                                                        ns               ns
Register skew                     0.631 ns           0.311 ns           0.227 ns         0.118 ns
Memory clock pins, range          1.355 to 1.374 ns  0.596 to 0.608 ns  1.367 to 1.408   0.586 to 0.617
                                                                        ns               ns
Memory lead over capture          0.998 to 1.168 ns  0.482 to 0.575 ns  0.625 to 0.714   0.321 to 0.360
                                                                        ns               ns
Clock pins                        17,745 registers,  same               17,743           same
                                  12 memories                           registers
================================= ================== ================== ================ ================

At nominal RC the slow corner's leads are 0.953 to 1.118 ns, also inside the window. The chip
must balance the clock of its registers that face the block to the block's ``clk_core`` pin plus
the mean register insertion delay, 2.087 ns at slow and 0.963 ns at fast. The 1.124 ns between
the corners appears as skew at the ports where the chip's own tree does not scale the same way.

The record run's own clock figures: mean arrival 1.982 ns at slow, 1.309 ns at typical and
0.915 ns at fast, and port skew in mode ``func`` 0.433 ns at slow against its limit of 0.5 ns
(``u_tap2.dout[51]`` at 2.415 ns). The reference registers of the port budgets arrive as follows
(``make grade122-views-correlation``, layout of 18b94fd):

====== ============================================================ ========= ========
Corner Reference register (clock pin)                               Early, ns Late, ns
====== ============================================================ ========= ========
slow   ``gen_lane[5].u_lane.w_stage[9]$_DFF_P_``                    1.888     2.087
fast   ``gen_lane[5].u_lane.coef_pipe[30]$_DFF_P_``                 0.871     0.963
====== ============================================================ ========= ========

Power and IR drop at 122.88 MHz
-------------------------------

Power at the workload from the record run, the bench's ``test=workload,period_ns=8.1380`` run
over its window of five frame periods (1.125 ms, after the same prefill as in release 1.2):

========================================= ==================== ====================
Figure                                    Release 1.2          Release 2.0
========================================= ==================== ====================
Power, typical corner (1.20 V, 25 C)      23.26 mW             26.27 mW (29,551 nJ
                                                               over 1,124,997 ns)
Internal, switching, leakage              16.37, 6.85,         18.58, 7.66,
                                          0.034 mW             0.035 mW
Clock, sequential, combinational, macros  8.75, 10.42, 2.78,   10.12, 11.66, 3.04,
                                          1.31 mW              1.46 mW
Static drop, VDD                          1.86 mV (0.155%)     1.92 mV (0.160%)
Static drop, VSS                          1.43 mV (0.12%)      1.71 mV (0.142%)
Budget per rail                           3%, 36 mV            3%, 36 mV
========================================= ==================== ====================

The bench's workload sends a frame every 27,648 cycles. At 9.0422 ns that is the product's 4 kHz,
but at 8.138 ns it is 4.44 kHz (225.0 us), so 26.27 mW overstates the power at 4 kHz. At 4 kHz a
frame comes every 30,720 cycles. Each frame's work costs about what it does at release 1.2, and
only the clock-gated idle cycles grow with the clock, so the power at 4 kHz lies between release
1.2's 23.26 mW and 26.27 mW. This is reasoning, not a run. No workload at 30,720 cycles a frame
was run.

The worst VDD drop lies near (2,201, 964) um and the worst VSS drop in the north pin channel near
(2,640, 1,413) um, beside the clock tree's root (record run). The chip
keeps 34.1 mV on VDD and 34.3 mV on VSS of the 36 mV budget.

Test at 122.88 MHz
------------------

The chains of the grade's layout, traced by ``make grade122-scan-flush`` on the layout of 18b94fd
(build/anc_engine_122m/checks/scan/trace.log) and each flushed with 72 bits in the same run:

========= =============== ================ ============ =============
Chain     Input           Output           Flip-flops   Polarity
========= =============== ================ ============ =============
0 to 5    ``scan_in[i]``  ``scan_out[i]``  1,109 each   not inverting
6, 7      ``scan_in[i]``  ``scan_out[i]``  1,109 each   inverting
8 to 14   ``scan_in[i]``  ``scan_out[i]``  1,109 each   not inverting
15        ``scan_in[15]`` ``scan_out[15]`` 1,110        not inverting
========= =============== ================ ============ =============

The chains hold all 17,745 flip-flops, the 187 spare flip-flops among them. A load or an unload
takes 1,110 shift cycles, 55.5 us at 20 MHz. As in release 1.2, the polarity comes from the
register file's storage flip-flops, which hand the chain on from Q_N, and it will change with
every layout.

``scan_en`` now has a buffer beside its pin, as every other switching input has
(``PORT_BUFFER_EXCLUDE=test_mode`` in grade122/config.mk). It is timed in mode ``shift`` as in
ECO 1 and ECO 2 (`Scan enable in mode shift`_), and the shift models now stand for it within the
correlation tolerance, where ECO 1's and ECO 2's gave 84.8 ps (slow) and 53.9 ps (fast) more hold
slack than flat timing. The record run gives ``scan_en`` a setup slack of +27.790 ns at slow and a
hold slack of +0.549 ns at fast (release 1.2: +25.538 ns and +0.546 ns, ``make
eco2-scan-enable``).

Spare cells at 122.88 MHz
-------------------------

Global placement of the grade placed 187 of the 185 wanted groups, 123 um apart over the die and
at half that pitch in the window (1,459, 460) to (3,045, 1,019) um, with 28,501 um2 of cells,
1.52% of the cells' area (build/anc_engine_122m/layout/3_gpl.log of ``make grade122-layout`` at
18b94fd). ECO 1's and ECO 2's logic is synthesized from the RTL, so no spare cell is used and
every group is free. ``make grade122-check-floorplan`` found every spare input tied (30a0aeb, on
the placement of fcd5fdb; 18b94fd changes only the ECO stage).

Hand-off views at 122.88 MHz
----------------------------

``make grade122-views`` writes the files of `Hand-off views`_ into build/anc_engine_122m/views/,
with their manifest, from the grade's layout, its sign-off extracts and its constraints, and
``make grade122-check-views`` holds them to the layout (every item passed on the layout of
18b94fd).

- At the slow corner the models' insertion delay lies between 1.27 and 2.43 ns for a clock slew
  of 0.1 ns, against 1.27 to 2.00 ns in release 1.0. The functional model's minimum period is
  8.043 ns at slow and 3.412 ns at fast.
- The shift models have setup and hold arcs on ``scan_en``. The functional models have none,
  since mode ``func`` holds it by case analysis.

Worst differences of the models from flat timing, in ps (``make grade122-views-correlation``,
layout of 18b94fd):

====== ====== ========== ========== ======= =======
Mode   Corner Latest     Earliest   Setup   Hold
              clock to   clock to   slack   slack
              output     output
====== ====== ========== ========== ======= =======
func   slow   +9.3       +3.5       -9.3    -3.8
func   fast   +3.9       +2.2       -3.9    -2.5
shift  slow   +9.3       +3.5       -9.3    -3.8
shift  fast   +3.9       +2.2       -3.9    -2.5
====== ====== ========== ========== ======= =======

Every port meets the tolerance, 306 figures of 103 ports in mode ``func`` and 310 figures of 104
ports in ``shift``, ``scan_en`` among them.

Not checked for the grade
-------------------------

- The final global route ends with one gcell edge one horizontal track over its adjusted
  capacity, inside the register file's region on a TopMetal1 strap column at (2,016.0 to 2,023.2,
  892.8 to 900.0) um. Detailed routing ends with 0 violations and sign-off's ``routing`` and
  ``drc`` pass. The edge is listed in signoff/pending.
- The kit's extra DRC rules and its density rules are not part of the sign-off. Run by hand on
  the grade's layout, the extra rules found no marker and the density rules fail for want of
  fill, as on release 1.0 (runs/drc_extra.rst, runs/drc_density.rst). The block draws no fill,
  and the chip's fill must cover it.
- As in release 1.2, the static drop is the only supply check. No dynamic drop or
  electromigration analysis was run.

Low-power layout (release 3.0)
==============================

Release 3.0 is release 1.2's function at 110.592 MHz with less power, laid out anew in release
1.2's outline and with its pins. Its RTL is release 1.2's with clock gates added
(``lowpower/*.patch``), and its constraints and bench are release 1.2's. The figures below come
from the layout of commit 2832da4 (``make lp-layout``) and its whole sign-off (``make lp-signoff
SIGNOFF_FLAGS=--record``: ``signoff run signoff/anc_engine_lp.toml --record``, SIGNOFF PASS with
30 checks, then the project checks; runs/lowpower.rst). The release run of commit 45c36e4 built
the same DEF and gave the same figures (runs/release_3_0.rst).

What stays as in release 1.2
----------------------------

- Function and interface, cycle for cycle. Every bench test at 16 and 8 lanes gives the same
  value at every port in every cycle as release 1.2 (``make lp-port-trace``, 24 of 24 runs). A
  host for release 1.2 works unchanged. Frame time (4,149 cycles) and latency (1,043 cycles) are
  1.2's. The RTL is proved equal to release 1.2's in mode func at 16 and 8 lanes, from
  corresponding states (``make lp-gate-equiv``; doc/verification.rst).
- Ports, pins, outline and supply. The pins come from release 1.2's DEF, held to its digest;
  sign-off's ``frozen`` finds ports, pins, pin order and outline unchanged (4 of 4 items), and
  ``make lp-pin-table`` finds the pin table equal to release 1.2's.
- Timing at the ports. The port budgets are release 1.2's constraints. The chip balances to the
  same insertion delay, within 0.1 ns at both corners (below).
- Scan. 16 chains, modes ``func`` and ``shift``, 20 MHz shift (``make lp-scan-flush``).

What differs
------------

- Power at the workload, 17.66 mW against 23.26 mW (typical corner, the bench's five frame
  periods):

  ================================= =============== ===============
  Part (mW)                         Release 1.2     Release 3.0
  ================================= =============== ===============
  Clock network (sign-off's group)  8.75            6.88
  Sequential                        10.42           6.67
  Combinational                     2.78            2.80
  Memories                          1.31            1.31
  Total                             23.26           17.66
  Tree above the leaf gates         6.94            4.81
  Flip-flops on the free clock      5.18 (1,098)    1.01 (206)
  Spare flip-flops                  in the above    0.01 (209, shift
                                                    alone)
  ================================= =============== ===============

- The engine's idle power falls with it, since the tree above the leaf gates and the free
  flip-flops were most of release 1.2's 12.8 mW between passes (runs/lp_breakdown.rst).
- Clock. Figures of ``make lp-reports`` on sign-off's corner RC, with release 1.2's from
  `Clock`_:

  ================================= ================== ================== ================ ================
  Figure                            Slow, 3.0          Fast, 3.0          Slow, 1.2        Fast, 1.2
  ================================= ================== ================== ================ ================
  Register insertion delay, mean    2.086 ns           0.925 ns           2.041 ns         0.938 ns
  Register insertion delay, range   1.984 to 2.254 ns  0.858 to 0.986 ns  1.904 to 2.132   0.861 to 0.979
                                                                          ns               ns
  Register skew                     0.270 ns           0.128 ns           0.227 ns         0.118 ns
  Memory lead over capture          0.507 to 0.652 ns  0.193 to 0.323 ns  0.625 to 0.714   0.321 to 0.360
                                                                          ns               ns
  ================================= ================== ================== ================ ================

  The chip balances to the mean register insertion delay, 2.086 ns at slow and 0.925 ns at fast,
  within 0.045 ns and 0.013 ns of release 1.2's (``make lp-insertion``). Sign-off's own mean
  arrival is 1.984 ns at slow, 1.284 ns at typical and 0.881 ns at fast.
- Spare flip-flops. They run only in mode ``shift`` (``u_spare_gate``, enabled by ``scan_en``),
  and no chain starts or ends on one. A later metal-only change that uses a spare flip-flop in
  function must move its clock pin onto a functional clock net, such as a nearby branch of
  ``clk_core``.
- Timing. Sign-off's worst setup is +0.436 ns at slow and its worst hold +0.045 ns at fast (release
  1.2: +0.545 and +0.075 ns); ``rst_n`` now has a buffer beside its pin.
- Static drop 2.17 mV (0.180%) at 17.66 mW.

Not checked for the low-power layout
------------------------------------

- The final global route keeps 2 gcell edges one track over at the top of the band under the
  clock port's channel; detailed routing ends with no violation and sign-off's ``routing`` and
  ``drc`` pass. The row is in signoff/pending.
- The kit's extra DRC rules were not run on this layout. Its density rules, run by hand, fail for
  want of fill as on release 1.0 (119 markers, runs/drc_density.rst); the chip's fill must cover
  the block.
- Power at a 4 kHz frame rate with the engine idle longer was not measured apart from the
  bench's workload, and glitch power is in no figure.

Runs behind the figures
=======================

All runs were made in one working tree at 8 threads, on the layout of commit 24cba27, those
of ECO 1 on its layout from ``make eco1-layout`` at commit b40d562, and those of ECO 2 on its
layout from ``make eco2-layout`` at commit 22d88aa, at 4 threads. Later commits of these notes
change no layout input. The speed grade's runs were made on its layout from ``make
grade122-layout`` at commit 18b94fd, at 8 threads.

=============== ======================================== ======= ======================================
Run             Command                                  Commit  Figures taken
=============== ======================================== ======= ======================================
Layout          ``make final``                           24cba27 layout of every other run; spare-cell
                                                                 pitch and window (3_gpl.log)
Sign-off        ``signoff run signoff/anc_engine.toml    24cba27 power and static drop of `Power and IR
                -j 8 --record``                                  drop`_ (runs/signoff.rst)
Pin table       ``make pin-table``                       24cba27 doc/pin_table.rst, pin spans of
                                                                 `Pins`_
Clock figures   ``make reports``                         24cba27 insertion delay, skew and leads of
                                                                 `Clock`_, register file region
Views           ``make views views-correlation``         24cba27 model insertion, reference arrivals,
                                                                 ``rst_n`` bounds, correlation
Floorplan check ``make check-floorplan``                 24cba27 spare-cell area and share, halos, pins
                                                                 off the strap columns, utilization
Scan            ``make scan-flush``                      24cba27 chains, lengths, polarity, flush
ECO 1 layout    ``make eco1-layout``, ``signoff run      b40d562 spare used, masks, nets rerouted
                signoff/anc_engine_eco1.toml --only              (runs/eco1.rst)
                frozen``
ECO 1 scan      ``make eco1-scan-enable``                b40d562 `Scan enable in mode shift`_
enable                                                           (runs/scan_enable.rst)
ECO 1 views     ``make eco1-check-views                  b40d562 model miss at ``scan_en``, pin table
                eco1-views-correlation eco1-pin-table``
ECO 2 layout    ``make eco2-layout``, ``make eco2-frozen 22d88aa spare used, masks, nets rerouted
                eco2-frozen-1-0``                                against 1.1 and 1.0 (runs/eco2.rst)
ECO 2 checks    ``make eco2-scan-enable eco2-check-views 93d9412 `Scan and views`_, pin table
                eco2-views-correlation eco2-pin-table``
Grade layout    ``make grade122-layout``                 18b94fd layout of every grade run; capture
                                                                 delay stages, spare cells (3_gpl.log)
Grade sign-off  ``signoff run                            18b94fd verdict, port and corner slacks,
                signoff/anc_engine_122m.toml --record            power, static drop, clock arrival,
                -j 8``                                           ``frozen`` (runs/grade122.rst)
Grade checks    ``make grade122-reports                  18b94fd insertion delay, skew and leads of
                grade122-pin-table grade122-scan-flush           `Clock at 122.88 MHz`_, pin table,
                grade122-views grade122-check-views              chains, ``rst_n`` bounds, reference
                grade122-views-correlation``                     registers, models, correlation
=============== ======================================== ======= ======================================
