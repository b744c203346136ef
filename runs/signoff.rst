=================================
Sign-off with the spare cells
=================================

Run: commit 24cba27 in a clean working tree (RTL frozen at 83c84ea, outline 4,520.16 x 1,417.50
um, 185 spare groups, port buffers at ``scan_in[0]`` to ``scan_in[2]``), ``make final``
(synthesis to GDS, 8 threads, about 2 minutes), then ``signoff run signoff/anc_engine.toml -j 8
--out build/signoff --record`` (1,529 s wall, 8.7 GB peak), ``make reports``,
``make views-correlation`` and ``make route-picture``. ``runs/signoff.csv`` is that run's record;
``runs/route_final.png`` is its routed picture.

Verdict
=======

::

    PASS  slack        42 of 42 items passed, 931 s
    PASS  electrical   19 of 19 items passed, 924 s
    PASS  routing      6 of 6 items passed, 972 s
    PASS  lvs          12 of 12 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 1517 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 1519 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=2.0608e+06 wire_length_um=7.6989e+06 power_mw=23.258 period_ns=9.0422 setup_slack_ns=0.5451 hold_slack_ns=0.075334 ...
    SIGNOFF PASS anc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, structure, crossings, equiv, placement, antenna, coverage,
bench, grid, parasitics, corners, rtl, exceptions, clocks, constrained, sdc, macros, gatesim,
power) passed as well; ``signoff/pending`` is empty. ``goals`` now holds eight goals, the locked
die area among them (6,407,327 um2).

Worst paths (``build/signoff/timing/MODE/CORNER/*.rpt`` of the run)::

    setup/func/slow_1p08V_125C   +0.5451 ns  u_hist.req_load$_DFF_PN0_ to the enable of u_tapwrite.gen_bank[0].u_low_gate.u_cell
    hold/func/fast_1p32V_m40C    +0.0753 ns  u_orf.gen_entry[18].entry_q[27]$_DFF_P_ to u_orf.gen_read[1].select_q[1]$_DFF_P_

Figures
=======

=========================== ==============================================================
Figure                      Value
=========================== ==============================================================
Setup slack                 +0.545 ns (worst of both modes and three corners)
Hold slack                  +0.075 ns
Placed cells                114,057 (fill excluded); 91,225 after synthesis
Cell area                   2,060,825 um2
Power (workload window)     23.26 mW
Static IR drop              VDD 1.86 mV (0.155%), VSS 1.43 mV (0.12%); limit 3%
Clock                       clock-pin slew 65.5 ps at typical; port skew 0.126 ns (slow)
Coverage                    100% of lines, 99.7% of branches
Mutants                     27 of 30 caught (90%), 16 of 20 in control (80%)
DRC, router, LVS            0 markers (main rules), 0 router violations, LVS clean
Global route                0 gcell edges over the adjusted capacity (final route)
=========================== ==============================================================

Against b8800cc the spare cells and port buffers add 1,683 placed cells and about 10,200 um2,
and the power rises by 0.83 mW. The spare flip-flops and their clock leaves, the port buffers and
the changed placement all take part; their shares were not separated.

Project reports (``make reports``, func mode; the corner columns read the SPEFs of ``make
parasitics``, made as sign-off extracts)::

    figure                          slow nominal   slow max RC  fast nominal   fast min RC
    rf_cell_area_um2                      256288        256288        256288        256288
    rf_read_slack_ns                       5.049         4.771         7.246         7.301
    rf_write_slack_ns                      4.115         3.766         6.840         6.872
    register_insertion_mean_ns             1.876         2.041         0.859         0.938
    register_skew_ns                       0.237         0.227         0.091         0.118
    memory_skew_ns                         0.042         0.041         0.023         0.030
    memory_lead_min_ns                     0.551         0.625         0.270         0.321
    memory_lead_max_ns                     0.643         0.714         0.308         0.360

The lead window, 0.5 to 0.8 ns, is held at the slow corner on maximum RC. The views' correlation
passed at every mode and corner (runs/views.rst, Port buffers).

Runs since the first record
===========================

================ =========================================================== ==================
Commit           Run and what it showed                                      Verdict
================ =========================================================== ==================
dbf680c          whole, --record; setup +0.604 ns, hold +0.074 ns;           PASS, 29
                 global route 14 edges over (listed as pending)
e2c3fec          make signoff; setup +0.436 ns, hold +0.075 ns               PASS, 30
388f916          whole, --record; grid, pins and placement reworked,         FAIL (slack)
                 global route 0 edges; removal of rst_n at ``u_sync`` in
                 shift mode -0.005 ns at the fast corner, which the ECO,
                 timing the functional mode alone, had not seen
cdc2c82          whole, --record; the ECO times both modes; setup            PASS, 29
                 +0.809 ns, hold +0.077 ns; but ``make reports`` read
                 memory leads of 0.706 to 0.841 ns, over the 0.8 ns window
f645a19          whole, --record; the ECO sets the memory lead again on      PASS, 29
                 extracted wires: 0.606 to 0.739 ns; ``make check-views``
                 then found shapes up to 0.63 um outside the die
b8800cc          whole, --record; no rows on the long edges, register        PASS, 29
                 file's region at 55% density; setup +0.594 ns, hold
                 +0.080 ns, leads 0.537 to 0.730 ns, views 30 of 30
24cba27          whole, --record (this record); 185 spare groups, port       PASS, 29
                 buffers at scan_in[0] to [2]; setup +0.545 ns, hold
                 +0.075 ns, leads 0.625 to 0.714 ns on max RC
================ =========================================================== ==================

What was not checked
====================

- The kit's extra DRC rules and its density rules. Two runs with the extra rules (``signoff run
  --only drc -j 4`` on an uncommitted copy of the configuration with ``extra_rules = true``, on
  the layouts of commits 97084b3 and f645a19) found no marker in five of their six tiles and in
  the front-end and well rules; the sixth tile had run for an hour, and 75 minutes in the second
  run, when it was stopped. The run on this layout is recorded in runs/drc_extra.rst.
- The memories are the kit's black boxes in DRC and LVS, and their timing is the kit's Liberty.
- ``rtl`` rests on 20,000 random cycles for 544 of 56,005 compare points in the lane
  multipliers; ``make equiv`` proves the layout netlist equal to the RTL in full (CI).
- The mutant survivors are listed in the run (27 of 30 and 16 of 20 caught);
  ``doc/verification.rst`` gives what was done for each.
- The corner figures of ``make reports`` come from the project's own extraction made as
  sign-off's (runs/corner_parasitics.rst), not from sign-off's SPEF files themselves.
