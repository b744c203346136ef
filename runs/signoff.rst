=================================
Sign-off on the frozen outline
=================================

Run: a clean export of commit f645a19 (RTL frozen at 83c84ea, outline 4,520.16 x 1,417.50 um),
``make final`` (synthesis to GDS, 8 threads, about 3 minutes), then ``signoff run
signoff/anc_engine.toml -j 8 --out build/signoff --record`` (about 26 minutes), ``make
reports``, ``make views`` and ``make route-picture``. ``runs/signoff.csv`` is that run's
record; ``runs/route_final.png`` is its routed picture.

Verdict
=======

::

    PASS  slack        42 of 42 items passed, 573 s
    PASS  electrical   19 of 19 items passed, 569 s
    PASS  routing      6 of 6 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 1192 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 1344 s
    PASS  ir           2 of 2 items passed, 1520 s
            note: static, with ideal supplies: VDD at the 728 points of power.sources; VSS at the 728 points of power.sources
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cell_area_um2=2.0295e+06 wire_length_um=7.6396e+06 power_mw=21.421 period_ns=9.0422 setup_slack_ns=0.8085 hold_slack_ns=0.076758 ...
    SIGNOFF PASS anc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, structure, placement, crossings, equiv, antenna, grid,
bench, parasitics, corners, coverage, exceptions, constrained, clocks, sdc, macros, power, rtl,
gatesim) passed as well; ``signoff/pending`` is empty.

Worst paths (``build/signoff/timing/MODE/CORNER/*.rpt`` of the run)::

    setup/func/slow_1p08V_125C   +0.8085 ns  gen_lane[13].u_lane.slot_out[0]$_DFF_P_/Q to u_rsw.pair_sum[354]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    +0.0768 ns  u_orf.gen_entry[23].entry_q[7]$_DFF_P_/Q_N to u_orf.gen_entry[20].entry_q[7]$_DFF_P_/SCD

Figures
=======

=========================== ==============================================================
Figure                      Value
=========================== ==============================================================
Setup slack                 +0.809 ns (worst of both modes and three corners)
Hold slack                  +0.077 ns
Placed cells                111,029 (fill excluded); 91,225 after synthesis
Cell area                   2,029,500 um2
Power (workload window)     21.42 mW
Static IR drop              VDD 2.22 mV (0.185%), VSS 1.96 mV (0.163%); limit 3%
Clock                       clock-pin slew 54.2 ps at typical; port skew 0.115 ns (slow)
Coverage                    100% of lines, 99.7% of branches (299 of 300)
Mutants                     27 of 30 caught (90%), 16 of 20 in control (80%)
DRC, router, LVS            0 markers (main rules), 0 router violations, LVS clean
Global route                0 gcell edges over the adjusted capacity (final route)
=========================== ==============================================================

The drop rose from 0.049% (dbf680c) to 0.185%: the rail stacks now have two cut columns instead
of ten (``runs/grt_congestion.rst``), and the worst point lies at the top edge of the register
file's region.

Project reports (``make reports``, flow extraction, slow corner, func mode)::

    rf_cell_area_um2 256921
    rf_region_area_um2 411476
    rf_read_slack_ns 4.805
    rf_read_worst_path u_orf.gen_entry[27].entry_q[6]$_DFF_P_/Q->u_orf.gen_read[3].read_q[6]$_DFF_P_/D
    placeable_utilization_pct 68.4
    register_insertion_min_ns 1.909
    register_insertion_max_ns 2.141
    register_skew_ns 0.232
    memory_insertion_min_ns 1.363
    memory_insertion_max_ns 1.401
    memory_skew_ns 0.039
    memory_lead_min_ns 0.606
    memory_lead_max_ns 0.739
    clock_slew_check not made: constraints/func.sdc sets no set_max_transition -clock_path

``make views`` built the hand-off views from the same database: GDS, LEF, Liberty at the slow
and fast corners (each in a session with one corner loaded), the netlist, SPEF at both corners
and the SDC of each mode. They were built, not judged.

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
f645a19          whole, --record (this record); the ECO sets the memory      PASS, 29
                 lead again on extracted wires: 0.606 to 0.739 ns
================ =========================================================== ==================

What was not checked
====================

- The kit's extra DRC rules and its density rules. A first whole run with the extra rules (on
  the layout of commit 97084b3) found no marker in five of its six tiles; the sixth had run for an
  hour when it was stopped.
- The memories are the kit's black boxes in DRC and LVS, and their timing is the kit's Liberty.
- ``rtl`` rests on 20,000 random cycles for 544 of 56,005 compare points in the lane
  multipliers; ``make equiv`` proves the layout netlist equal to the RTL in full (CI).
- The three mutant survivors of all modules and four of control are listed in the run;
  ``doc/verification.rst`` gives, for each, the RTL lines that keep it from the ports.
- The memory leads and the skew figures come from this flow's extraction with the platform's
  one rules model, not from sign-off's RC corners.
