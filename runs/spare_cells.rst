============================
Spare cells and port buffers
============================

The layout had no spare cells, so no metal-only change could be made on it. We added groups of
spare gates and a spare flip-flop after global placement (``flow/spare_cells.tcl``, doc/plan.rst,
Spare cells), and in the same round a buffer at the pins of three scan inputs whose nets ran deep
into the band (runs/views.rst, Port buffers). Every run below is ``make final`` at 8 threads,
followed by the project's checks named.

Runs
====

=========== ============================================ ====== ======= ======= ========
Commit      Change                                       Global Setup   Hold    Spare
                                                         route  (flow)  (flow)  groups
                                                         edges  ns      ns
=========== ============================================ ====== ======= ======= ========
b8800cc     none (the signed-off layout)                 0      +0.702  +0.078  0
96d212b     spare groups, 152 um pitch, doubled in the   0      +0.741  +0.071  186
            window, some inside the register file's
            region
(working)   port buffers at every input with loads over  1      +0.622  +0.072  186
            50 um away
278697c     port buffers as above; no spare group inside 0      +0.836  +0.061  185
            the register file's region (132 um pitch)
24cba27     port buffers only beyond 200 um              0      +0.814  +0.059  185
=========== ============================================ ====== ======= ======= ========

The flow's figures are from ``build/anc_engine/layout/eco_summary.txt`` and ``5_grt.log`` of
each run. The first run with port buffers stopped before the final DEF, as the flow must with
overflow:

::

    violation type: Horizontal congestion
        srcs: net:_031876_ net:net10075 ... net:spare_123_low_0
        comment: capacity:16 usage:17 congestion:1
        bbox = (2224.8000, 986.4000) - (2232.0000, 993.6000) on Layer -

Cause and fix
=============

The one edge lay inside the register file's region, and one of its nets was a spare group's
tie net. The region is sized for 55% cell density, the highest at which its read and write nets
routed (runs/grt_congestion.rst), and the doubled grid put up to 38 groups into it (the grid
points inside the region at a 152 um pitch), 1.3 points of its density. The port buffers only moved the placement enough to show how little
margin was left. Spare groups now stand around the region and not in it, and the pitch search
makes up the count elsewhere (185 groups at 132 um against 186 at 152 um).

At 50 um the port buffers also took ``rst_n``, whose first buffer stood 140 um from the pin.
Repair then moved that buffer 270 um off, and the path from the pin to the synchronizer grew by
0.73 ns (flat timing of the views' correlation, 0.664 against 1.373 ns at slow). Since the timing
models hold ``rst_n`` to flat timing within 3 ps at 142 um of wire, the reach is now 200 um, which
still takes the three scan inputs (831 to 1,537 um).

Checks on 24cba27
=================

``make check-floorplan`` (185 groups, 28,196 um2, 1.46% of the other cells' area, inputs tied and
outputs open), ``check-floorplan-faults`` (the untied spare input is found), ``scan-flush`` (16
chains of 1,109, 17,744 flip-flops, spare flip-flops included), ``equiv``, ``xcheck``,
``xcheck-netlist``, ``check-flow-faults``, ``reports``, ``views``, ``check-views``,
``check-views-faults``, ``views-correlation`` and its faults, and ``pin-table-faults`` all pass.
On 96d212b, ``signoff run --only placement,structure,equiv,rtl,gatesim`` and ``--only
slack,electrical,clocks`` passed (setup +0.596 ns, hold +0.074 ns), so sign-off needed no entry
for the spare cells. The whole sign-off of 24cba27 is recorded in runs/signoff.rst.

Not checked: no metal-only change has been made with the spare cells, so their use by a change
is untried.
