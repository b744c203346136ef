=================================
Sign-off on the frozen outline
=================================

Run: a clean export of commit b8800cc (RTL frozen at 83c84ea, outline 4,520.16 x 1,417.50 um),
``make final`` (synthesis to GDS, 8 threads, about 3 minutes), then ``signoff run
signoff/anc_engine.toml -j 8 --out build/signoff --record`` (about 27 minutes), ``make
reports``, ``make check-views`` and ``make route-picture``. ``runs/signoff.csv`` is that run's
record; ``runs/route_final.png`` is its routed picture.

Verdict
=======

::

    PASS  slack        42 of 42 items passed, 590 s
    PASS  electrical   19 of 19 items passed, 588 s
    PASS  routing      6 of 6 items passed, 1069 s
    PASS  lvs          12 of 12 items passed, 1103 s
    PASS  drc          3 of 3 items passed, 1171 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1591 s
            note: static, with ideal supplies: VDD at the 728 points of power.sources; VSS at the 728 points of power.sources
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... core_area_um2=5.7207e+06 cell_area_um2=2.0506e+06 wire_length_um=7.7419e+06 power_mw=22.428 period_ns=9.0422 setup_slack_ns=0.5942 hold_slack_ns=0.080354 ...
    SIGNOFF PASS anc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, structure, placement, bench, equiv, coverage, grid,
crossings, antenna, parasitics, corners, exceptions, clocks, constrained, sdc, macros, gatesim,
rtl, power) passed as well; ``signoff/pending`` is empty.

Worst paths (``build/signoff/timing/MODE/CORNER/*.rpt`` of the run)::

    setup/func/slow_1p08V_125C   +0.5942 ns  gen_lane[8].u_lane.slot_out[0]$_DFF_P_/Q to u_rsw.pair_sum[252]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    +0.0804 ns  u_orf.gen_entry[9].entry_q[31]$_DFF_P_/Q_N to u_orf.gen_entry[13].entry_q[31]$_DFF_P_/SCD

Figures
=======

=========================== ==============================================================
Figure                      Value
=========================== ==============================================================
Setup slack                 +0.594 ns (worst of both modes and three corners)
Hold slack                  +0.080 ns
Placed cells                112,374 (fill excluded); 91,225 after synthesis
Cell area                   2,050,600 um2
Power (workload window)     22.43 mW
Static IR drop              VDD 1.65 mV (0.137%), VSS 1.46 mV (0.122%); limit 3%
Clock                       clock-pin slew 55.7 ps at typical; port skew 0.096 ns (slow)
Coverage                    100% of lines, 99.7% of branches (299 of 300)
Mutants                     27 of 30 caught (90%), 16 of 20 in control (80%)
DRC, router, LVS            0 markers (main rules), 0 router violations, LVS clean
Global route                0 gcell edges over the adjusted capacity (final route)
Hand-off views              30 of 30 items of ``make check-views`` (``runs/views.rst``)
=========================== ==============================================================

The drop is higher than the 0.049% of dbf680c because the rail stacks have two cut columns
instead of ten (``runs/grt_congestion.rst``).

Project reports (``make reports``, flow extraction, slow corner, func mode)::

    rf_cell_area_um2 259526
    rf_region_area_um2 448883
    rf_read_slack_ns 4.968
    rf_read_worst_path u_orf.gen_entry[7].entry_q[17]$_DFF_P_/Q->u_orf.gen_read[7].read_q[17]$_DFF_P_/D
    placeable_utilization_pct 69.2
    register_insertion_min_ns 1.813
    register_insertion_max_ns 2.052
    register_skew_ns 0.239
    memory_insertion_min_ns 1.295
    memory_insertion_max_ns 1.348
    memory_skew_ns 0.053
    memory_lead_min_ns 0.537
    memory_lead_max_ns 0.730
    clock_slew_check not made: constraints/func.sdc sets no set_max_transition -clock_path

At the fast corner the memory leads are 0.248 to 0.318 ns and the register skew 0.121 ns.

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
b8800cc          whole, --record (this record); no rows on the long edges,   PASS, 29
                 register file's region at 55% density; setup +0.594 ns,
                 hold +0.080 ns, leads 0.537 to 0.730 ns, views 30 of 30
================ =========================================================== ==================

What was not checked
====================

- The kit's extra DRC rules and its density rules. Two runs with the extra rules (``signoff run
  --only drc -j 4`` on an uncommitted copy of the configuration with ``extra_rules = true``, on
  the layouts of commits 97084b3 and f645a19) found no marker in five of their six tiles and in
  the front-end and well rules; the sixth tile had run for an hour, and 75 minutes in the second
  run, when it was stopped. The layout of b8800cc was not run with them.
- The memories are the kit's black boxes in DRC and LVS, and their timing is the kit's Liberty.
- ``rtl`` rests on 20,000 random cycles for 544 of 56,005 compare points in the lane
  multipliers; ``make equiv`` proves the layout netlist equal to the RTL in full (CI).
- The three mutant survivors of all modules and four of control are listed in the run;
  ``doc/verification.rst`` gives, for each, the RTL lines that keep it from the ports.
- The memory leads and the skew figures come from this flow's extraction with the platform's
  one rules model, not from sign-off's RC corners.
