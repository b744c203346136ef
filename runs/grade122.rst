========================
Speed grade: 122.88 MHz
========================

The speed grade is release 1.2's function (ECO 1's and ECO 2's patches on the sources) laid out
anew with ``clk_core`` at 8.1380 ns, in release 1.2's outline and with its pins. Its RTL is
release 1.2's: no stage was added, so the frame takes 4,149 cycles and the latency is 1,043
cycles, as at 1.2. This record gives the runs that decided the layout; the budgets are derived
in doc/plan.rst (Speed grade) and release 1.2's timing at 8.138 ns is in runs/grade122_retime.rst.

Release 1.2's DEF
=================

The grade takes its pins from release 1.2's DEF, so that DEF is held to a digest first. Two
clean clones of 1235697 ran ``make eco2-layout`` with an empty HOME, 151 s each, and wrote the
same DEF (runs/release_1_2_def.sha256)::

    42fe0ba930cd84a8cc6a81a0e5c1d8d3960b52aeed96a6faaaf4b4aef222ece3  build/eco2/final/anc_engine.def

Releases 1.0 and 1.1 came out with their recorded digests in both clones. Every later change to
a shared flow script (the constraints folder, the pins from a DEF, the capture delays, two
settings that were taken out again) was followed by ``make eco2-layout`` in the working tree,
and the three digests stayed as recorded each time.

Flow
====

The grade runs the release's make rules and scripts in a make of its own (grade122/grade.mk)
on its netlist, constraints and build folder. Its settings over flow/config.mk are in
grade122/config.mk:

============================== ==================== ==============================================
Setting                        Release 1.0 to 1.2   Grade, and why
============================== ==================== ==============================================
``PIN_DEF``                    empty (pins placed)  release 1.2's DEF: same pin shapes and order
``PORT_BUFFER_EXCLUDE``        scan_en test_mode    test_mode: scan_en gets a buffer beside its
                                                    pin, so its shift models see the pin
``SRAM_LEAD_MIN``, ``_MAX``    0.5, 0.8 ns          0.80, 1.20 ns (doc/plan.rst, Speed grade)
``SRAM_CAPTURE_DELAY_BUFFER``  empty                sg13g2_buf_2: the branch led by 0.50 ns only
``ORF_HEIGHT_SHARE``           0.8                  0.75: the corners of TAP5 and TAP6 routed
============================== ==================== ==============================================

Stage figures of the flow (slow corner, flow's own estimates; ``*_summary.txt``):

================================== ======== ======== ======== ======== ====== =========
Run                                CTS      GRT      ECO      ECO hold GRT    DEF
                                   setup    setup    setup             edges
================================== ======== ======== ======== ======== ====== =========
Lead window 0.85 to 1.15 ns alone  failed at the tree: mean lead 0.500 ns
With capture delays (1cf8e00)      +0.444   +0.325   +0.247   +0.071   6      refused
Region at 75% (fcd5fdb)            +0.367   +0.374   +0.089   +0.080   1      listed
ECO on sign-off's corner wires     +0.367   +0.374   +0.058 * +0.069 * 1      listed
(18b94fd), final
================================== ======== ======== ======== ======== ====== =========

\* on sign-off's corner wires; the rows above are on the flow's nominal extraction.

The whole sign-off of the layout of fcd5fdb failed on setup, where the flow had read +0.089 ns::

    fail setup/func/slow_1p08V_125C: -0.59403 ns (at least 0), u_hist.req_load_tap$_DFF_P_/Q to
        u_tapwrite.gen_bank[0].u_low_gate.u_cell/GATE; 4 of 36556 endpoints miss, by 1.137 ns in all

The four were tap bank 0's and bank 1's clock-gate enables (-0.594 and -0.045 ns) and two egress
data registers (-0.497 ns from ``u_egr.sending[0]``, -0.002 ns from ``m_axis_tready``). Each path
runs through x1 gates driving 70 to 175 fF of wire at slews of 0.9 to 1.6 ns: a NAND2 into 175 fF
took 1.44 ns and a NAND4 into 71 fF 1.69 ns. The Liberty allows 2.5 ns of slew, so repair left
them, and on such a gate the slow corner's 12% more capacitance and the LEF's cut resistance
(the flow's estimates keep a tenth of it) cost far more than on a sized one. The ECO stage now
times the functional corners on wires made as sign-off's (``ECO_CORNER_RC``) and repairs setup to
0.05 ns (``ECO_SETUP_MARGIN``). On those wires it saw -0.704 ns, changed 735 cells and routed
1,408 nets again, and ended at +0.058 ns setup and +0.069 ns hold, with no router marker.

The capture delays put 41 ``sram_capture_delay`` stages in all ahead of the twelve memories'
capture gates, one of them from the ECO stage on the extracted wires; the mean lead was 0.995 ns
at the tree.

Global route
============

Release 1.0's settings left the final global route with 6 gcell edges over the adjusted
capacity (by one or two tracks), at the top corners of TAP5 (1,822 to 1,843 um east, 331 to 367
um north) and TAP6 (2,686 um). There the pocket above MICH, which placement filled to about 85%
in 20 um bins, meets the band below the register file's region, whose west and east edges lie
over those corners. Each attempt below ran to global route in a folder of its own at 7 threads
(the final settings gave the same count at 8):

====================================== ============== =========================================
Attempt                                Final edges    Where
====================================== ============== =========================================
Release settings                       6              both corners
Pocket held to 65% cell density        273            everywhere; the pocket's cells crowded the
                                                      band
Routability target 0.9                 5              corners, one in the region
Placement density 0.66                 12             a strap column in the region
Region at 75% of the band's height     1              one edge in the region, top half
Region at 72%, routability target 0.9  1              above the region
Region at 75%, density 0.52            2              TAP6 corner, region
Region at 77%                          4              a strap column in the region
Keep-outs of 30 um at both corners     9              TAP6 corner, a column in the region
Keep-outs, region at 75%               2              region
Keep-outs, region density 0.52         9              region
Keep-outs, 75%, density 0.52           17             a column in the region
Region at 75%, density 0.54 (with and  19, 22         columns in the region
without routability target 0.9)
100 rounds of the final route          6              both corners, as before
====================================== ============== =========================================

The corners route once the region ends higher in the band. What remains lies in the register
file's region, nearly always in a column under a TopMetal1 strap, whose stacked vias take
horizontal tracks at every rail; the region's cells fill 57.0% of it in release 1.0 and 57.7 to
58.1% in these runs after repair. The final layout keeps one edge, one horizontal track over
(2,016.0 to 2,023.2 um east, 892.8 to 900.0 um north, the strap column at 2,019.6 um), listed
in signoff/pending. Detailed routing of that route ended with 0 violations, and the ECO stage's
check found 0 markers and no antenna violation.

Layout
======

.. image:: grade122_route.png

============================== ================== ==================
Figure (flow, after the ECO)   Release 1.2        Speed grade
============================== ================== ==================
Cells (no fill)                114,057            116,458
Buffers and inverters          28,961             30,358
Cell area                      2,060,825 um2      2,082,403 um2
Placement utilization          75.2%              75.5%
============================== ================== ==================

Sign-off
========

``signoff run signoff/anc_engine_122m.toml --record -j 8`` on the layout of 18b94fd (DEF
c207a226...) passed in 1,471 s, peak 11.1 GB, and wrote the grade's figures into
runs/signoff.csv::

    SIGNOFF PASS anc_engine_122m: 30 passed; not applicable: rebuilt, levels, faults, record

Two earlier whole runs did not finish: one named the bench's workload run without the grade's
period, which the power and ir checks could not find (``power.workload`` now reads
``test=workload,period_ns=8.1380``), and one was ended by the machine's memory running out while
three DRC runs went beside it.

=============================== =================== =====================================
Figure                          Speed grade         Release 1.2 (ECO 2's record run)
=============================== =================== =====================================
Clock                           8.138 ns            9.0422 ns
Setup, worst (slow)             +0.082 ns,          +0.545 ns
                                ``m_axis_tready`` to
                                ``u_egr.m_axis_tdata[17]``
Hold, worst (fast)              +0.075 ns           +0.075 ns
Recovery of ``rst_n`` (slow)    +0.124 ns           (bound at half the period)
Cells after synthesis           92,144              91,225 (release 1.0)
Cell area                       2,082,400 um2       2,060,820 um2
Wire length                     7,769 mm            7,699 mm
Power at the workload           26.27 mW            23.26 mW
Static IR drop                  VDD 0.160%,         VDD 0.155%, VSS 0.12%
                                VSS 0.142%
Frame time, latency             4,149 and 1,043     4,149 and 1,043 cycles
                                cycles
=============================== =================== =====================================

The bench's workload still sends a frame every 27,648 cycles, which is 4.44 kHz at 8.138 ns,
so the power figure overstates the power at the 4 kHz frame rate. ``frozen`` holds the ports,
pin shapes, pin order and outline to release 1.2's DEF (4 of 4 items).

Not checked here
================

- The kit's extra and density rules are run by hand on the grade's final GDS
  (runs/drc_extra.rst, runs/drc_density.rst).
- The final global route's one gcell edge over capacity stays listed in signoff/pending.
