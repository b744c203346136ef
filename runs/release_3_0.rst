===========
Release 3.0
===========

Release 3.0 is the low-power layout: release 1.2's function with clock gates on its free data
registers and the spare flip-flops clocked in shift alone, laid out anew at 110.592 MHz in
release 1.2's outline and with its pins. It is commit 45c36e4. Releases 1.0, 1.1, 1.2 and 2.0
are rebuilt and signed off by the same run, unchanged.

Commands
========

On a clean clone of 45c36e4 under /var/cache, with ``env -i`` (PATH, PDK_ROOT, FLOW_HOME,
PYTHON_EXE) and an empty HOME::

    git clone <repository> anc_engine && cd anc_engine
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` built release 1.0 and signed it off with its project checks, then ran ``make
eco1-signoff``, ``make eco2-signoff``, ``make grade122-signoff`` and ``make lp-signoff``. The
last patched ECO 2's sources with ``lowpower/*.patch``, synthesised them, held release 1.2's
and release 2.0's DEFs to their digests, laid the low-power layout out with its settings, ran
``signoff run signoff/anc_engine_lp.toml --release`` and the layout's 21 project checks.

A first start of the same run was stopped after release 1.0's sign-off: the clone's
``../shared`` link pointed nowhere, so that ``lock`` was not applicable (29 checks). The run
below was started again from an empty clone with the link mended, and every configuration's
``lock`` passed.

======================================================== ========== ================================
Step                                                     Time       Result
======================================================== ========== ================================
Synthesis and layout to GDS (release 1.0)                about 3    DEF digest b7459f29..., as
                                                         min        recorded
``signoff run signoff/anc_engine.toml --release``        about 20   SIGNOFF PASS, 30 checks
                                                         min
Release project checks (reports to mutant-proofs-14)     about 17   all PASS
                                                         min
ECO 1 sources, synthesis and layout to GDS               under 1    DEF digest 94f8083d..., as
                                                         min        recorded
``signoff run signoff/anc_engine_eco1.toml --release``   about 22   SIGNOFF PASS, 31 checks
                                                         min
ECO 1 project checks                                     about 8    16 PASS, 2 OPEN (listed)
                                                         min
ECO 2 sources, synthesis and layout to GDS               under 1    DEF digest 42fe0ba9..., as
                                                         min        recorded
``signoff run signoff/anc_engine_eco2.toml --release``   about 20   SIGNOFF PASS, 31 checks
                                                         min
ECO 2 project checks                                     about 18   19 PASS, 1 OPEN (listed)
                                                         min
Speed grade sources, synthesis and layout to GDS         about 6    DEF c207a226..., as recorded
                                                         min        (runs/release_2_0_def.sha256)
``signoff run signoff/anc_engine_122m.toml --release``   about 33   SIGNOFF PASS, 31 checks
                                                         min
Speed grade project checks                               about 11   15 PASS
                                                         min
Low-power sources, synthesis and layout to GDS           about 4    DEF 696c0652..., equal to the
                                                         min        record run's layout
``signoff run signoff/anc_engine_lp.toml --release``     about 31   SIGNOFF PASS, 31 checks
                                                         min
Low-power project checks                                 about 23   21 PASS
                                                         min
======================================================== ========== ================================

The low-power DEF of this run (``runs/release_3_0_def.sha256``, written by ``sha256sum``) equals
that of the record run at 2832da4 and that of CI's clean clone of cba80af; the GDS files of the
release run and of the record's working tree are of one size and differ in 2,964 bytes, all in
the date fields that the stream writes at the head of the library and of each cell (compared
with ``cmp -l``).

The whole run took 12,896 s (215 minutes) with a peak of 12.9 GB, and ``make signoff`` exited 0.
The times come from the files' times in the build folder. The kit's extra-rules DRC of
the low-power layout (runs/drc_extra.rst) ran beside the first 112 minutes, and the trials of
the low-power RTL proof (tools/log_excerpts.rst) beside some of them.

Verdicts
========

::

    SIGNOFF PASS anc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS anc_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS anc_engine_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS anc_engine_122m: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS anc_engine_lp: 31 passed; not applicable: rebuilt, levels, faults

The open project checks of ECO 1 and ECO 2 are their rows of signoff/pending, as at releases
1.2 and 2.0 (``eco1-views-correlation``, ``eco1-readback-pair``, ``eco2-views-correlation``).
Every project check of the speed grade passed, as at 2.0. The low-power layout's project checks::

    PASS lp-reports                     PASS lp-xcheck
    PASS lp-reports-fault               PASS lp-xcheck-netlist
    PASS lp-insertion                   PASS lp-equiv
    PASS lp-insertion-fault             PASS lp-equiv-fault
    PASS lp-check-views                 PASS lp-early
    PASS lp-views-correlation           PASS lp-flow-slack
    PASS lp-pin-table                   PASS lp-port-trace
    PASS lp-pin-table-faults            PASS lp-register-trace
    PASS lp-check-floorplan             PASS lp-port-trace-fault
    PASS lp-check-floorplan-faults      PASS release-2-0-digest
    PASS lp-scan-flush

The low-power layout's ``frozen`` held its ports, pins, pin order and outline to release 1.2's
rebuilt DEF (4 of 4 items), ``goals`` held its power to the goal of at most 19.2 mW, and
``record`` held its figures to runs/signoff.csv (19 of 19). Its final global route keeps the two
gcell edges listed in signoff/pending (``lp-global-route-overflow``), which lets its final DEF be
written; detailed routing ends with no violation and sign-off's ``routing`` and ``drc`` pass.

Worst paths of the low-power layout
===================================

============================== =========== ===========================================================
Check                          Slack       Path
============================== =========== ===========================================================
Setup, func, slow              +0.436 ns   ``m_axis_tready`` to ``u_egr.m_axis_tdata[26]$_DFFE_PN0P_/D``
Setup, func, typical           +2.143 ns
Setup, func, fast              +3.064 ns
Hold, func, slow               +0.174 ns   ``u_orf.gen_entry[7].entry_q[15]`` to
                                           ``u_orf.gen_read[5].select_q[12]``
Hold, func, fast               +0.045 ns   ``u_orf.gen_entry[1].entry_q[0]`` to
                                           ``u_orf.gen_entry[4].entry_q[0]``
Recovery of ``rst_n``, slow    +1.674 ns   ``rst_n`` to ``u_sync.stage1$_DFF_PN0_/RESET_B``
Setup, shift, slow             +25.347 ns  ``scan_en`` to ``u_orf.gen_entry[16].u_entry_gate.u_cell``
============================== =========== ===========================================================

The worst of each mode and corner is read from sign-off's ``setup.rpt`` and ``hold.rpt``
(build/signoff_lp/timing); releases 1.0 to 2.0 gave the worst paths of their earlier release
records (runs/release_2_0.rst).

Low-power layout against release 1.2
====================================

================================= ===================== =====================
Figure                            Release 1.2           Low-power layout
================================= ===================== =====================
Clock                             9.0422 ns             9.0422 ns
Power at the workload             23.26 mW              17.66 mW
  clock network                   8.75 mW               6.88 mW
  sequential                      10.42 mW              6.67 mW
  combinational                   2.78 mW               2.80 mW
  memories                        1.31 mW               1.31 mW
Setup, hold                       +0.545, +0.075 ns     +0.436, +0.045 ns
Timed endpoints                   94,591                94,399
Placed cells                      114,057               114,277
Cell area                         2,060,820 um2         2,071,511 um2
Wire length                       7,699,257 um          7,869,372 um
Register insertion mean, slow     2.041 ns              2.086 ns
Register insertion mean, fast     0.938 ns              0.925 ns
Register skew, slow (max RC)      see runs/eco2.rst     0.270 ns
Memory clock lead, slow           0.625 to 0.714 ns     0.507 to 0.652 ns
Static drop                       0.155% (VDD),         0.18% (VDD),
                                  0.12% (VSS)           0.13% (VSS)
Frame time, latency               4,149, 1,043 cycles   4,149, 1,043 cycles
DRC markers (main rules)          0                     0
Pins, outline                     -                     equal (``frozen``)
================================= ===================== =====================

The power figures are sign-off's, at the typical corner over the bench's workload window
(1.99227 to 3.24224 ms of ``test=workload``), from this run; release 1.2's come from ECO 2's
record run. The insertion delays and leads are ``make lp-insertion``'s on sign-off's corner RC
(build/anc_engine_lp/reports/figures.txt of this run).

After the release
=================

Commits after 45c36e4 change no layout or sign-off input: the proof that the low-power RTL
equals release 1.2's in mode func (``make lp-gate-equiv``, with its fault; 7 of 7 modules
equivalent and the top's wiring proved at 16 and 8 lanes), which joins CI and ``make
lp-signoff``, and the kit's extra DRC rules on the low-power layout by hand (0 markers).

Not run
=======

- The kit's extra DRC rules and the density rules are not part of any configuration. Run by
  hand, the extra rules found no marker on the layouts of 1.0, 1.1, 1.2, the speed grade and the
  low-power layout, and the density rules fail for want of fill on 1.0, 1.1, the speed grade
  and the low-power layout (runs/drc_extra.rst, runs/drc_density.rst).
- The timing models were held to flat timing at the SDC's driver and load only.
- Power at the workload is the only power figure that sign-off holds; the idle and busy
  stretches of the breakdown were measured on release 1.2 only (runs/lp_breakdown.rst).
