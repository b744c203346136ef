=====================
ECO 2, metal-only
=====================

ECO 2 makes a READBACK header wait while an earlier READBACK is on its way to the reply buffer
(doc/plan.rst, ECO 2). In the release netlist ``readback_ok`` is the O21AI ``_133711_``, whose
OR inputs are the reply-state bits ``u_egr.reply_state[0]`` (A1) and ``u_egr.reply_state[1]``
(A2) and whose B1 input is the complement of the other-type header term. Counting the buffer as
busy in the cycle of ``reply_request`` adds ``reply_request`` to that OR, so A2 takes
``reply_state[1] | reply_request``. One spare MUX2 with the state bit on A0 and
``reply_request`` (net ``_002198_``, the enable of ``u_egr.u_reply_header_gate``) on A1 and S
makes it. ``make eco2-equiv`` proves the ECO netlist equal to the synthesis of the patched RTL.

All figures below come from ``make eco2-layout`` at commit 22d88aa and the checks named, at
4 or 8 threads, on releases 1.0 and 1.1 rebuilt in the same tree.

Base
====

``make eco2-base`` holds the rebuilt release 1.0 DEF to runs/release_1_0_def.sha256 (through
``make eco1-base``) and the rebuilt ECO 1 DEF to runs/release_1_1_def.sha256. That digest,
94f8083d..., was recorded from two clean clones of commit 7ec0fc9, each running ``make
eco1-layout`` from an empty build folder at 8 threads:

========= ========= ============================ ============================
Clone     Wall      Release 1.0 DEF              ECO 1 DEF
========= ========= ============================ ============================
First     173 s     b7459f29b0d553ba...          94f8083db4b9b7b7...
Second    215 s     b7459f29b0d553ba...          94f8083db4b9b7b7...
========= ========= ============================ ============================

The build in the working tree, from an earlier session, gave the same two digests. The ECO 2
stages read ECO 1's database (build/eco1/layout/eco1.odb) and the patched constraints by
explicit path, and no base or ECO 1 target is made in build/eco2/src.

Spare choice
============

``eco/eco2/functional.tcl`` finds the O21AI as the one cell that both reply-state bits drive,
and fails if it is not an O21AI. Of its two OR inputs it moves the one whose net lies on Metal1
to Metal3 alone (``reply_state[1]``; ``reply_state[0]`` has a Metal4 piece), so that its stub
can be removed without touching a kept layer.

A first trial used ECO 1's rule, the nearest free MUX2 whose cell no other net crosses on
Metal2. It skipped the seven nearest and took ``spare_128_mux2_1``, 237 um away. There the
spare's own tie net runs on Metal2 straight over A0, A1 and S to the group's inverter, and it
keeps that wire once its stubs are removed. The scratch route ended with three faults, among
them::

    violation type: Short
        srcs: net:spare_128_low_1 net:eco2_branch_1
        bbox = (2593.3400, 984.3800) - (2593.5400, 984.6250) on Layer Metal2

The rule now looks at the pins that the patch uses (A0, A1, S and X) rather than the whole cell:
a MUX2 is skipped if another net's Metal2 covers one of them, the spare's own tie nets aside. The
nearest free MUX2, ``spare_182_mux2_1``, 14.6 um from the O21AI's A2, passes. The Metal2 wires of
``_031972_`` and ``net18599`` cross its cell but none of its pins. The trial's markers are kept as
the fault case of the marker sort (``make eco2-route-markers-fault``, below).

========================= ==========================================================
Spare gate                ``spare_182_mux2_1`` (sg13g2_mux2_1), group ``spare_182``
Used                      1 of 185 spare MUX2s; ECO 1 and ECO 2 use 2 of 185 groups
Left                      183 groups untouched; ``spare_182`` keeps its two NAND2,
                          two NOR2, two inverters, buffer and flip-flop
========================= ==========================================================

Stubs and branches
==================

The patch's nets are the spare's output (``eco2_reply_busy``), ``reply_request``
(``_002198_``), which gains A1 and S, ``reply_state[1]``, which loses the O21AI's A2 and gains
A0, and the tie net ``spare_182_low_1``, which loses A0, A1 and S. ``reply_request`` runs from
the ingress to both reply clock gates in the egress on Metal4 and Metal5, and the tie net has a
Metal4 piece, so none of these three is routed anew. The functional stage prints each net's
present layers::

    eco2: patch net eco2_reply_busy, present layers: none
    eco2: patch net u_egr.reply_state\[1\], present layers: Metal1 Metal2 Metal3 Via1 Via2
    eco2: patch net _002198_, present layers: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    eco2: patch net spare_182_low_1, present layers: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

``eco/eco2/prune_def.py`` splits each kept net's DEF wiring into segments, vias and patches and
removes, round by round, every piece that touches no remaining pin and leads nowhere (a via used
on one layer only, a segment met at one point only, a patch next to nothing but patches). It
fails if a piece to remove lies above Metal3, if a remaining pin is no longer reached, if a
piece still touches a lost pin, or if the wiring falls apart. For each net that gains pins it
then takes the Metal2 or Metal3 segment, at least 1 um long, nearest to those pins.

``eco/eco2/route.tcl`` holds every other net as special wiring, as ECO 1's route does. Each
gained pin group moves to a branch net that holds only that segment and has a pin box on it, so
the router draws only the branch; the new net is routed whole on Metal2 and Metal3 with Metal1
pin access. ``eco/eco2/splice_def.py`` adds the branches to their nets and the new net's wiring
to the pruned DEF.

=========================== ============================= ===================================
Net                         Release 1.1                   ECO 2
=========================== ============================= ===================================
``u_egr.reply_state[1]``    53.8 um M2, 51.3 um M3        55.5 um M2, 67.6 um M3 (stub of 8
                                                          pieces off, branch of 81.5 um from
                                                          the register's Q pin)
``_002198_``                1.3 um M2, 21.6 um M3,        8.0 um M2, 24.0 um M3, Metal4 and
                            633.6 um M4, 360.8 um M5      Metal5 as before (branch from a M3
                                                          segment 4.0 um away)
``spare_182_low_1``         6.5 um M2, 17.8 um M3,        6.0 um M2, 17.8 um M3, 7.6 um M4
                            7.6 um M4                     (7 pieces off)
``eco2_reply_busy``         (new)                         0.3 um M1, 1.7 um M2, 12.5 um M3
=========================== ============================= ===================================

.. image:: eco2_patch.png

The picture (``make eco2-picture``) shows the four nets' Metal2 (green), Metal3 (orange) and
Metal1 (blue) over the unchanged wiring of those layers, 133 x 121 um around the spare: the
spare and the O21AI sit in the middle, with ``reply_request``'s driver to their right, and the
branch of ``reply_state[1]`` runs from its register at the lower left.

The router's session ended with 0 markers in its last round and 0 antenna violations (13 s at
8 threads). Its final check lists 7 markers, all on shapes that the session split off one net:
Metal3 minimum area on the via pads of ``reply_state[1]`` and ``_002198_`` that are held apart
from their branch segment, and shorts between a net and its own branch. ``eco/eco2/route_markers.py``
sorts them and fails on any other marker::

    split  Short: net:_002198_ net:eco2_branch_0 (2795.3750, 924.3200) - (2795.6200, 924.5200) on Layer Metal3
    route markers: 7, 7 on shapes split off one net, 0 faults

On the first trial's report it finds the 3 faults (``make eco2-route-markers-fault``). Sign-off's
``drc`` and ``routing`` judge the spliced layout itself.

Checks
======

- ``make eco2-frozen`` (``signoff run signoff/anc_engine_eco2.toml --only frozen``, 161 s): 13
  of 13 items, ports, pins, pin_order, outline, placement, base_layers and clock_tree with 0
  changes, and Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 with 0 changes. Figures:
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4.
- ``make eco2-frozen-1-0``, the same check on a copy of the configuration that starts from the
  release 1.0 DEF and allows nine rerouted nets (158 s): 13 of 13 items, the same layers with 0
  changes, nets_rerouted 9 (ECO 1's five and ECO 2's four).
- ``make eco2-equiv``: EQUIVALENT in 15 s, the ECO netlist against the patched RTL.
- ``make eco2-xcheck-netlist`` and ``make eco2-scan-flush`` pass on the ECO netlist (16 chains,
  17,743 flip-flops).
- ``make eco2-pin-table``: the table of the ECO 2 database equals doc/pin_table.rst.
- ``make eco2-scan-enable``: setup +25.538 ns at slow and hold +0.546 ns at fast from
  ``scan_en``, 18,114 endpoints, as ECO 1.
- ``make eco2-check-views`` passes; ``make eco2-views-correlation`` passes in mode func and
  misses at ``scan_en`` in mode shift by 84.8 ps (slow) and 53.9 ps (fast), as ECO 1 (listed in
  signoff/pending).

Slack of the changed paths (``make eco2-patch-timing``, ECO corner SPEFs, mode func, ns), and
the same endpoints on ECO 1's database and SPEFs for release 1.1:

=================================== ========== ========== ========== ==========
Net or endpoint                     1.1 slow   1.2 slow   1.1 fast   1.2 fast
                                    setup      setup      hold       hold
=================================== ========== ========== ========== ==========
``eco2_reply_busy`` (spare X)       -          5.011      -          0.412
``u_egr.reply_state[1]``            4.637      4.630      0.226      0.228
``_002198_`` (``reply_request``)    4.036      3.999      0.631      0.643
``u_reply_header_gate`` enable      5.563      5.535      0.653      0.663
``u_reply_word_gate`` enable        4.036      3.999      0.758      0.758
``s_axis_tready`` output            3.795      3.795      0.197      0.197
=================================== ========== ========== ========== ==========

The two more pins on ``reply_request`` take 37 ps from the word clock gate's enable and 28 ps
from the header gate's at slow; no repair was needed. The paths whose wiring moved hold by
0.228 ns and more at fast. In mode shift the setup slacks are 44.9 ns and more, and the hold
slacks are those of func.

Sign-off of the layout
======================

``signoff run signoff/anc_engine_eco2.toml --only logic,timing,layout,decks -j 5``, on the
layout of 22d88aa, 2,041 s beside other runs::

    PASS  equiv        6 of 6 items passed, 299 s
    PASS  slack        42 of 42 items passed, 391 s
    PASS  frozen       13 of 13 items passed, 834 s
    PASS  rtl          7 of 7 items passed, 1252 s
    PASS  lvs          12 of 12 items passed, 1485 s
    PASS  routing      6 of 6 items passed, 1658 s
    PASS  drc          3 of 3 items passed, 1789 s
    PASS  ir           2 of 2 items passed, 2027 s
    figures: synth_cells=91289 ... setup_slack_ns=0.54461 hold_slack_ns=0.075334 timed_endpoints=94591
    SIGNOFF PARTIAL anc_engine_eco2 (not signed off): 23 passed; not run: lock, design, bench, ...

DRC found no marker with the kit's main rules on the spliced layout, and LVS matched, so none
of the seven markers that the scratch session counted on split shapes is in the layout. Setup
(+0.545 ns) and hold (+0.075 ns) are those of releases 1.0 and 1.1: the patch's paths are far
from the worst.

Whole sign-off
==============

``signoff run signoff/anc_engine_eco2.toml --record -j 7`` on the layout of 22d88aa with the
bench, model and interface patches of 330ca1a (no patch changed after it), 2,146 s::

    PASS  bench        15 of 15 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 548 s
    PASS  frozen       13 of 13 items passed, 810 s
    PASS  rtl          7 of 7 items passed, 1478 s
    PASS  gatesim      24 of 24 items passed, 1696 s
    PASS  drc          3 of 3 items passed, 1840 s
    PASS  ir           2 of 2 items passed, 2133 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS anc_engine_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The figures went into runs/signoff.csv under ``anc_engine_eco2``.

=========================== ================ ================ ================
Figure                      Release 1.0      Release 1.1      ECO 2
=========================== ================ ================ ================
Setup slack                 +0.545 ns        +0.545 ns        +0.545 ns
Hold slack                  +0.075 ns        +0.075 ns        +0.075 ns
Timed endpoints             76,477           94,591           94,591
Synthesis cells             91,225           91,593           91,289
Placed cells                114,057          114,057          114,057
Wire length                 7,698,930 um     7,699,220 um     7,699,260 um
Power (workload)            23.26 mW         23.26 mW         23.26 mW
Frame time, latency         4,149, 1,043     4,149, 1,043     4,149, 1,043
Cells added, removed,       -                0, 0, 0, 0       0, 0, 0, 0
resized, moved
Nets rerouted               -                5                4 (9 against 1.0)
=========================== ================ ================ ================

The synthesis count is that of each patched RTL's own netlist, which equiv compares with; the
layouts keep the release's cells. ECO 2's synthesis happens to land 304 cells below ECO 1's.

Not done
========

- As in ECO 1, the new wires near clock nets were routed at the LEF's spacing, not at the clock
  nets' non-default spacing.
- The branches join their nets at the nearest Metal2 or Metal3 segment of at least 1 um, not at
  any point of the wiring; the branch of ``reply_state[1]`` starts at its register's Q pin, 81.5
  um from the spare, since the removed stub was the part of the net near the spare.
- The kit's extra DRC rules and density rules were not run on ECO 2's layout. ECO 2 changes
  only Metal1 to Metal3 and their vias, by about 40 um of wire (runs/drc_density.rst gives the
  densities of 1.0 and 1.1).
