===========
Release 2.0
===========

Release 2.0 is the 122.88 MHz speed grade: release 1.2's function laid out anew with
``clk_core`` at 8.1380 ns, in release 1.2's outline and with its pins. It is commit d02b900.
Releases 1.0, 1.1 and 1.2 are rebuilt and signed off by the same run, unchanged.

Commands
========

On a clean clone of d02b900 under /var/cache, with ``env -i`` (PATH, PDK_ROOT, FLOW_HOME,
PYTHON_EXE) and an empty HOME::

    git clone <repository> anc_engine && cd anc_engine
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` built release 1.0 and signed it off with its project checks, then ran ``make
eco1-signoff``, ``make eco2-signoff`` and ``make grade122-signoff``. The last rebuilt the grade's
sources and synthesis, held release 1.2's DEF to its digest, laid the grade out with its
settings, ran ``signoff run signoff/anc_engine_122m.toml --release`` and the grade's 15 project
checks.

======================================================== ========== ================================
Step                                                     Time       Result
======================================================== ========== ================================
Synthesis and layout to GDS (release 1.0)                about 2    DEF digest b7459f29..., as
                                                         min        recorded
``signoff run signoff/anc_engine.toml --release``        about 25   SIGNOFF PASS, 30 checks
                                                         min
Release project checks (reports to mutant-proofs-14)     about 25   all PASS
                                                         min
ECO 1 sources, synthesis and layout to GDS               under 1    DEF digest 94f8083d..., as
                                                         min        recorded
``signoff run signoff/anc_engine_eco1.toml --release``   about 21   SIGNOFF PASS, 31 checks
                                                         min
ECO 1 project checks                                     about 9    16 PASS, 2 OPEN (listed)
                                                         min
ECO 2 sources, synthesis and layout to GDS               under 1    DEF digest 42fe0ba9..., as
                                                         min        recorded
``signoff run signoff/anc_engine_eco2.toml --release``   about 20   SIGNOFF PASS, 31 checks
                                                         min
ECO 2 project checks                                     about 17   19 PASS, 1 OPEN (listed)
                                                         min
Speed grade sources, synthesis and layout to GDS         about 3    DEF c207a226..., equal to the
                                                         min        record run's layout
``signoff run signoff/anc_engine_122m.toml --release``   about 22   SIGNOFF PASS, 31 checks
                                                         min
Speed grade project checks                               about 6    15 PASS
                                                         min
======================================================== ========== ================================

The whole run took 8,979 s (150 min) with a peak of 12.7 GB, and ``make signoff`` exited 0. The
times come from the files' times in the build folder. The kit's extra-rules DRC of the speed
grade (runs/drc_extra.rst) ran beside the first 110 minutes.

Verdicts
========

::

    SIGNOFF PASS anc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS anc_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS anc_engine_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS anc_engine_122m: 31 passed; not applicable: rebuilt, levels, faults

The open project checks of ECO 1 and ECO 2 are their rows of signoff/pending, as at release
1.2 (``eco1-views-correlation``, ``eco1-readback-pair``, ``eco2-views-correlation``). Every
project check of the speed grade passed::

    PASS grade122-reports            PASS grade122-check-floorplan-faults
    PASS grade122-reports-fault      PASS grade122-scan-flush
    PASS grade122-check-views        PASS grade122-xcheck
    PASS grade122-views-correlation  PASS grade122-xcheck-netlist
    PASS grade122-pin-table          PASS grade122-equiv
    PASS grade122-pin-table-faults   PASS grade122-equiv-fault
    PASS grade122-check-floorplan    PASS grade122-early
                                     PASS grade122-flow-slack

The grade's ``frozen`` held its ports, pins, pin order and outline to release 1.2's rebuilt DEF
with 0 changes in each (4 of 4 items), and ``record`` held its figures to runs/signoff.csv.
The grade's final global route keeps the one gcell edge listed in signoff/pending
(``grade122-global-route-overflow``, under the shared key ``global-route-overflow`` at d02b900), which lets its final DEF be written.

Worst paths of the speed grade
==============================

============================== =========== ===========================================================
Check                          Slack       Path
============================== =========== ===========================================================
Setup, func, slow              +0.082 ns   ``m_axis_tready`` to ``u_egr.m_axis_tdata[17]$_DFFE_PN0P_/D``
Setup, func, typical           +1.558 ns
Setup, func, fast              +2.377 ns
Hold, func, slow               +0.261 ns   ``u_tapwrite.gen_bank[5].low_q[0]`` to ``u_tap5.u_macro/A_DIN[0]``
Hold, func, fast               +0.075 ns   ``u_orf.gen_entry[0].entry_q[9]$_DFF_P_/Q_N`` to
                                           ``u_orf.gen_entry[4].entry_q[9]$_DFF_P_/SCD``
Recovery of ``rst_n``, slow    +0.124 ns   ``rst_n`` to ``u_sync.stage2$_DFF_PN0_/RESET_B``
Setup, shift, slow             +27.566 ns  ``scan_en`` to ``u_orf.gen_entry[17].u_entry_gate.u_cell/SCE``
============================== =========== ===========================================================

Releases 1.0 to 1.2 gave the worst paths of release 1.2 (runs/release_1_2.rst): setup +0.545 ns,
hold +0.075 ns.

Speed grade against release 1.2
===============================

============================ ==================== ====================
Figure                       Release 1.2          Speed grade
============================ ==================== ====================
Clock                        9.0422 ns            8.1380 ns
Setup, hold                  +0.545, +0.075 ns    +0.082, +0.075 ns
Timed endpoints              94,591               94,597
Placed cells                 114,057              116,458
Cell area                    2,060,820 um2        2,082,403 um2
Wire length                  7,699,257 um         7,769,037 um
Clock latency (slow), skew   see runs/eco2.rst    1.982 ns, 0.592 ns
Power at the workload        23.26 mW             26.27 mW
Static drop                  0.155%               0.160% (VDD), 0.142% (VSS)
Frame time, latency          4,149, 1,043 cycles  4,149, 1,043 cycles
Latency in time              9.431 us             8.488 us
DRC markers (main rules)     0                    0
Pins, outline                -                    equal (``frozen``)
============================ ==================== ====================

The bench's workload still sends a frame every 27,648 cycles, which is 4.44 kHz at 8.138 ns,
so the grade's power figure overstates the power at the 4 kHz frame rate.

Not run
=======

- The kit's extra DRC rules and the density rules are not part of any configuration. Run by
  hand, the extra rules found no marker on the layouts of 1.0, 1.1, 1.2 and the speed grade,
  and the density rules fail for want of fill on 1.0, 1.1 and the speed grade
  (runs/drc_extra.rst, runs/drc_density.rst).
- The timing models were held to flat timing at the SDC's driver and load only.
