=====================
ECO 1, metal-only
=====================

ECO 1 makes a committed FRAME with missing mic beats clear CTRL.adapt_en (doc/plan.rst, ECO 1).
Synthesis of the patched RTL (``make eco1-synth``, 91,593 cells against 91,225 for release 1.0)
gives ``u_ing.ctrl[0]`` the next state NOR2(complement of its old next state, count_mic_error),
read from the cone of its D pin in both synthesized netlists. No other register was compared by
hand: sign-off's ``equiv`` later proves the ECO netlist, which differs from the release's in that
cone alone, equal to the patched synthesis at every register, so no other next state changed. On the release database both inputs already exist as nets: the old next state
comes from an inverter whose input ``_031965_`` is its complement, and count_mic_error is
``_032011_``, the increment of the MIC_ERRORS counter that the XOR into ``mic_errors[0]`` takes.
One spare NOR2 therefore makes the whole change. All figures below come from ``make eco1-layout``
and the checks named, at commit b40d562, on the release 1.0 layout rebuilt in the same tree.

Base
====

``make eco1-base`` holds the rebuilt release DEF to runs/release_1_0_def.sha256
(b7459f29...). Three clean builds at 8 threads gave that digest: the release commit 5f92e66 in
a worktree of its own, and this tree twice (the second after an RTL file's date changed, which
remade synthesis and every stage).

Spare choice
============

``eco/eco1/functional.tcl`` finds the two nets by the structure above and fails if an inverter or
the XOR is not where it expects them. It then takes the nearest free spare NOR2 (every input on
a tie net) to the three pins that the gate joins.

The first run took ``spare_100_nor2_2``, 68.0 um away. The scratch route left one Metal2 spacing
marker between the new output net and ``_057355_`` after 27 rounds:

::

  violation type: Metal Spacing
      srcs: net:_057355_ net:eco1_ctrl0_next
      bbox = (2845.8200, 856.9000) - (2846.0200, 857.0750) on Layer Metal2

The release's router had run ``_057355_`` in Metal2 jogs straight over the unused spare's pins,
and with that net held fixed no legal access to the output pin remained. The script now skips a
spare whose cell another net crosses on Metal2 (its own tie nets aside, since they are rerouted
anyway). Of the ten nearest, four were crossed (``spare_100_nor2_2``, ``spare_183_nor2_2``,
``spare_183_nor2_1``, ``spare_100_nor2_1``), and ``spare_130_nor2_2``, 73.2 um away, was taken.

========================= ==========================================================
Spare gate                ``spare_130_nor2_2`` (sg13g2_nor2_1), group ``spare_130``
Used                      1 of 370 spare NOR2s, in 1 of 185 groups
Left                      184 groups untouched; ``spare_130`` keeps its other NOR2,
                          two NAND2, two inverters, MUX2, buffer and flip-flop
========================= ==========================================================

Route
=====

The patch's nets are the spare's output (``eco1_ctrl0_next``), the two nets that gain its inputs
(``_031965_``, ``_032011_``), the old next state that loses the register's D pin (``_031966_``,
left with its driver alone) and the tie net that loses the spare's inputs (``spare_130_low_0``).
Their old wires lay on Metal1 to Metal3 with Via1 and Via2, so those layers change whatever
route is taken, and the new wiring is held to them.

``eco/eco1/route.tcl`` reads the patched DEF in a scratch session, turns the 114,387 other nets
into special nets with their 1,961,350 wire shapes as special wiring, and routes the four nets
that still have loads on Metal2 and Metal3 with pin access on Metal1. ``eco/eco1/splice_def.py``
then replaces those nets' entries in the patched DEF, whose every other line is the release's.

======================= ===================== ===================================
Net                     Release 1.0           ECO 1
======================= ===================== ===================================
``_031965_``            2.9 um M2             73.0 um M2, 29.2 um M3, 0.5 um M1
``_032011_``            9.3 um M2, 9.1 um M3  82.2 um M2, 57.6 um M3, 0.4 um M1
``_031966_``            0.8 um M2, 18.7 um M3 none (driver only)
``spare_130_low_0``     17.3 um M2            8.1 um M2, 1.9 um M3, 1.0 um M1
``eco1_ctrl0_next``     (new)                 77.0 um M2, 9.1 um M3, 0.5 um M1
======================= ===================== ===================================

.. image:: eco1_patch.png

The picture (``make eco1-picture``, eco/eco1/patch_picture.py) shows the patch nets' Metal2
(green), Metal3 (orange) and Metal1 (blue) over the unchanged wiring of those layers, 122 x 102 um
around the patch; the spare stands at the top, the counter's logic at the lower left, and the
register ``ctrl[0]`` and its old next-state gates at the lower right.

The router reported 0 markers after its repair rounds and ``check_antennas`` 0 violations; the
route took 6 s of a 6 s session at 8 threads (``build/eco1/layout/2_route.log``).

Checks
======

- ``signoff run signoff/anc_engine_eco1.toml --only frozen``: 13 of 13 items, ports, pins,
  pin_order, outline, placement, base_layers and clock_tree with 0 changes, and Via3, Metal4,
  Via4, Metal5, TopVia1 and TopMetal1 with 0 changes. Figures: cells_added 0, cells_removed 0,
  cells_resized 0, cells_moved 0, nets_rerouted 5.
- ``signoff run ... --only logic,timing,layout,decks -j 8`` (before the bench patch existed): 23
  checks passed, among them equiv, rtl, frozen, routing, drc (0 markers) and lvs; setup +0.545
  ns and hold +0.075 ns, as release 1.0.
- ``make eco1-equiv``: the ECO netlist equals the patched RTL (EQUIVALENT). Its fault case, the
  release's swap of two output registers' data, is NOT-EQUIVALENT (``make eco1-equiv-fault``).
  A probe of the ECO netlist against the release RTL ended INCONCLUSIVE after 600 s, not
  NOT-EQUIVALENT: with registers free and no reset named the checker found no trace, so that
  probe is not used as the fault case.
- ``make eco1-xcheck-netlist`` and ``make eco1-scan-flush`` pass on the ECO netlist.

Slack through the patch's nets (``make eco1-patch-timing``, ECO corner SPEFs, ns):

==================== ============ ============ ============ ============
Driver               func slow    func fast    func slow    func fast
                     setup        setup        hold         hold
==================== ============ ============ ============ ============
``_105244_/Y``       5.274        7.413        1.302        0.443
``_105290_/Y``       2.064        6.253        1.141        0.430
``spare_130_nor2_2`` 5.274        7.413        1.302        0.443
==================== ============ ============ ============ ============

In mode shift the setup slacks are 43.0 ns and more, and the hold slacks are those of func.

Whole sign-off
==============

``signoff run signoff/anc_engine_eco1.toml --record -j 7`` on commit 787d935 (the layout of
b40d562, the bench and model patches merged), 1,758 s::

    PASS  equiv        6 of 6 items passed, 329 s
    PASS  frozen       13 of 13 items passed, 688 s
    PASS  bench        15 of 15 items passed, 1121 s
    PASS  rtl          7 of 7 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  gatesim      24 of 24 items passed, 1469 s
    PASS  mutants      2 of 2 items passed, 1685 s
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS anc_engine_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

equiv proves the ECO netlist against ``make eco1-synth``'s netlist of the patched RTL, and rtl
against the patched RTL itself (544 of 56,005 points inside the lane multipliers on random runs,
as in release 1.0). The figures went into runs/signoff.csv under ``anc_engine_eco1``.

=========================== ================ ================
Figure                      Release 1.0      ECO 1
=========================== ================ ================
Setup slack                 +0.545 ns        +0.545 ns
Hold slack                  +0.075 ns        +0.075 ns
Timed endpoints             76,477           94,591
Synthesis cells             91,225           91,593
Placed cells                114,057          114,057
Wire length                 7,698,930 um     7,699,220 um
Power (workload)            23.26 mW         23.26 mW
Static drop                 0.155%           0.155%
Frame time, latency         4,149, 1,043     4,149, 1,043
Cells added, removed,       -                0, 0, 0, 0
resized, moved
Nets rerouted               -                5
=========================== ================ ================

The 18,114 more timed endpoints are the scan enables of mode ``shift``, which ECO 1's
constraints time (runs/scan_enable.rst). The synthesis count is that of the patched RTL's own
netlist, which equiv compares with; the layout keeps the release's cells.

Not done
========

- Only the patch's nets were routed; the clock nets' non-default spacing was not applied to the
  new wires near them, since the scratch session holds every other net at the LEF's spacing.
- The density rules were not run here; run later, they fail for want of fill, as on release
  1.0's layout (runs/drc_density.rst). The kit's extra DRC rules were run by hand on the ECO's GDS and
  found no marker (runs/drc_extra.rst, ECO 1); they are not part of its sign-off configuration.
