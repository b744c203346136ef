=================================
Sign-off on the frozen outline
=================================

Run: a clean export of commit dbf680c (RTL frozen at 83c84ea, outline 4,520.16 x 1,417.50 um),
``make final`` (synthesis to GDS, 6 threads, about 2 minutes), then ``signoff run
signoff/anc_engine.toml --out build/signoff --record`` (about 29 minutes) and ``make reports``.
``runs/signoff.csv`` is that run's record.

Verdict
=======

::

    PASS  slack        42 of 42 items passed, 311 s
    PASS  electrical   19 of 19 items passed, 296 s
    PASS  ir           2 of 2 items passed, 1714 s
            note: static, with ideal supplies: VDD at the 700 points of power.sources; VSS at the 700 points of power.sources
    PASS  drc          3 of 3 items passed, 1720 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 1603 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_latency_cycles=1043 bench_frame_cycles=4149 ... die_area_um2=6.4073e+06 core_area_um2=5.7514e+06 cell_area_um2=2.0264e+06 wire_length_um=7.5005e+06 power_mw=21.281 period_ns=9.0422 setup_slack_ns=0.60429 hold_slack_ns=0.074246 ...
    SIGNOFF PASS anc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, corners, parasitics,
clocks, sdc, constrained, exceptions) passed as well; no row of ``signoff/pending`` was needed.

Figures
=======

=========================== ==============================================================
Figure                      Value
=========================== ==============================================================
Setup slack                 +0.604 ns (worst of both modes and three corners)
Hold slack                  +0.074 ns
Placed cells                110,634 (fill excluded); 91,225 after synthesis
Cell area                   2,026,371 um2
Power (workload window)     21.28 mW
Static IR drop              0.59 mV, 0.049% (limit 3%)
Clock                       latency 2.01 ns, skew 0.239 ns, clock-pin slew 55.8 ps at typical
Port skew                   0.139 ns
Coverage                    100% of lines, 99.7% of branches
Mutants                     26 of 30 caught (86.7%), 15 of 20 in control (75%)
DRC, router, LVS            0 markers (main rules), 0 router violations, LVS clean
=========================== ==============================================================

Project reports (``make reports``, flow extraction, slow corner, func mode):

::

    rf_cell_area_um2 255400
    rf_region_area_um2 411476
    rf_read_slack_ns 5.139
    rf_read_worst_path u_orf.gen_entry[0].entry_q[24]$_DFF_P_/Q->u_orf.gen_read[7].read_q[24]$_DFF_P_/D
    placeable_utilization_pct 68.3
    register_skew_ns 0.228
    memory_lead_ns 0.704
    clock_slew_check not made: constraints/func.sdc sets no set_max_transition -clock_path

``make views`` built the hand-off views from the same database in 24 s: GDS, LEF, Liberty at the
slow and fast corners, the netlist, SPEF at both corners and the SDC of each mode. They were
built, not yet judged.

Repeat after the SRAM clock branch change
=========================================

Commit e2c3fec balances the SRAM clock pins one by one towards their median arrival (leads 0.623
to 0.740 ns at the slow corner). ``make signoff`` on that layout ended::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=2.0367e+06 wire_length_um=7.5139e+06 power_mw=21.292 period_ns=9.0422 setup_slack_ns=0.43585 hold_slack_ns=0.075323 ...
    SIGNOFF PASS anc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is 0.168 ns lower than in the recorded run, inside the record's 2% of the period
(0.181 ns); the record was not renewed.

What was not checked
====================

- The kit's extra DRC rules and its density rules. A first whole run with the extra rules (on
  the layout of commit 97084b3) found no marker in five of its six tiles; the sixth had run for an
  hour when it was stopped.
- The memories are the kit's black boxes in DRC and LVS, and their timing is the kit's Liberty.
- ``rtl`` rests on 20,000 random cycles for 580 of 56,005 compare points in the lane multipliers;
  ``make equiv`` proves the layout netlist equal to the RTL in full (CI, 9 s).
- The four mutant survivors of all modules and five of control are listed in the run; the bench
  catches more than the bars ask (26 of 30, 15 of 20).
