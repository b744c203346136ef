==================================================
Routed block against sign-off's timing and limits
==================================================

Runs: ``make final`` then ``signoff run signoff/anc_engine.toml --only slack,electrical,...`` in
a folder of its own, five times between commits 97084b3 and 4f2b9e6, 8 threads for the layout.
The RTL moved under the runs; the table gives the newest RTL commit at the time of each run, and
the working tree may have held more of the RTL owner's edits then.
The routed picture is ``runs/route_final.png``, drawn by ``flow/layout_picture.tcl`` from the
final DEF of the last run.

First route
===========

The first routed GDS (commit 97084b3) had 0 router DRC markers once the pins were moved off the
grid's stacked vias at the north and south edges (see below), and this flow's own timing said
+0.66 ns. Sign-off read::

    fail setup/func/slow_1p08V_125C: -1.2033 ns (at least 0), u_hist.rf_read_entry[35]$_DFFE_PP_/Q to u_orf.gen_read[7].read_q[15]$_DFF_P_/D; 72 of 35613 endpoints miss, by 26.39 ns in all
    fail slew/func/slow_1p08V_125C: 72 pins over; worst _120771_/B 3.762 ns (at most 2.507)

Two faults of the flow caused this. ``extract_parasitics`` without ``-for_timing`` hands nothing
to the timer, so the finish and ECO stages timed wires as free (the timer's warning is in
``tools/log_excerpts.rst``). And the route
stage ran a fresh global route, whose guides detoured round the register file: the net from
``_120754_`` (a NAND4) to ``_120771_`` (an OR4), 341 um apart, was routed over 827 um and loaded
with 186 fF, against 62 fF estimated on the global route that repair had timed. With the saved
guides the same net took 373 um.

Fixes, run by run
=================

1. Route on the guides saved with the global-route database; extraction with ``-for_timing``.
2. A buffer on every switching port (sign-off: 42 ports met logic directly); 20% margins on
   slew and load in every ``repair_design`` and 0.3 ns on setup at global route, since
   sign-off's slow RC corner reads long nets about 12% heavier than this flow's one extraction
   model (``u_refh0.dout[51]``: 292.7 fF here, 327.5 fF at sign-off).
3. Tie cells by their loads (``flow/tie_distribution.tcl``). Synthesis tied 15,975 reset pins to
   one ``sg13g2_tiehi``, and placement repair had spread that constant over 2,812 buffers and
   inverters with nets up to 1.6 mm long. The timer leaves constant nets out, so no repair saw
   their 2.5 ns slews. Each tree is replaced by tie cells for groups of up to 8 loads within
   40 um: 2,900 cells removed, 2,815 ties placed.
4. ECO repairs on extracted wires: ``global_route -start_incremental`` hands the timer the
   global routes, so the ECO extracts again inside the session. The register-file group rule no
   longer pulls a cell into the region from outside it: a buffer added beside a ``u_refh0``
   read-data register had joined the group, because its one load stood in the region, and was
   legalized 1.4 mm away from its driver, which kept the 316 fF load.

================ ============ =========== =========== ========== ============================
Run              RTL          Setup WNS   Setup TNS   Hold WNS   Electrical (slow corner)
================ ============ =========== =========== ========== ============================
97084b3          fad205d      -1.203 ns   -26.39 ns   not kept   72 slew, 10 load, 42 ports
guides (1)       449066c      -0.179 ns   -0.760 ns   +0.014 ns  16 slew, 4 load, 43 ports
margins (2)      d98d43b      pass        0           pass       2 slew, 7 load
ties (3)         a2be38e      +0.535 ns   0           +0.060 ns  6 load
4f2b9e6 (4)      83c84ea      +0.470 ns   0           +0.058 ns  pass
================ ============ =========== =========== ========== ============================

The last run also passed sign-off's ``clocks``, ``routing`` (0 router violations, no open or
short, 7.52 m of signal wire) and ``antenna`` checks. Its worst hold is +0.058 ns, in shift
mode at the fast corner; the functional mode reads +0.074 ns there.

Whole sign-off
==============

``make signoff`` at commit 7e2067b (the same layout as d2ad62a: the later change is a comment,
and the rebuilt DEF is identical) ran every check in ``build/signoff``:

::

    figures: ... cell_area_um2=2.0267e+06 wire_length_um=7.5135e+06 power_mw=21.051 period_ns=9.0422 setup_slack_ns=0.55165 hold_slack_ns=0.035329 ...
    SIGNOFF FAIL anc_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

DRC (the kit's main rules; the extra rules and density were not run, as the configuration sets)
and LVS passed on the streamed GDS, with the memories as the kit's black boxes. The one failure
is ``record``: ``runs/signoff.csv`` had no row yet. ``signoff run signoff/anc_engine.toml
--record`` at commit d2ad62a on the same layout then ended ``SIGNOFF PASS anc_engine: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`` and wrote the 17 figures of
``runs/signoff.csv``; ``make reports`` on that database passed. The run before 7e2067b, at
4f2b9e6, failed the netlist checks because each tie cell and its net had the same name, which
the netlist reader takes as one identifier; the tie cells and the memory delay stage are now
named apart from their nets.

Frozen outline
--------------

The outline was frozen at 4,520.16 x 1,417.50 um (commit 7ba0503); its sign-off is recorded in
``runs/signoff.rst``. ``make signoff`` at a495136 in this checkout also passed (30 checks, setup
+0.604 ns, hold +0.074 ns), but MODEL's memory clock then led its capture registers by about
0.85 ns, over the window (``runs/clock_tree.rst``). With the memory branch balanced pin by pin,
``make signoff`` at e2c3fec ended ``SIGNOFF PASS anc_engine: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, record included::

    figures: ... cell_area_um2=2.0367e+06 wire_length_um=7.5139e+06 power_mw=21.292 period_ns=9.0422 setup_slack_ns=0.43585 hold_slack_ns=0.075323 ...

Its setup slack is 0.168 ns below the recorded +0.604 ns, inside the record check's 2% of the
period (0.181 ns). The next change, the congestion report's name in ``flow/grt.tcl``, rebuilt a
DEF identical to the signed one.

Pins on the grid
================

The grid's stacked vias from the edge rails to the TopMetal1 straps reach Metal2 to Metal5 at the
north and south edges, and 12 signal pins placed before the grid sat on them (router shorts with
VDD and VSS that the router cannot mend; extraction then refused the layout). The
route stage now moves each such pin along its edge by whole tracks, clear of the straps and two
pitches from the other pins: 21 pins moved by 3.4 to 14.9 um, all inside their channels.

What failed or was not checked
==============================

- The figures of the runs named by their step were taken on uncommitted scripts; only 97084b3
  and 4f2b9e6 are commits.
- The hold of the first run was not kept from its report.
- The flow's own extraction has one rules model for both corners; the 0.3 ns setup margin and
  the 20% limit margins stand for the difference to sign-off's RC corners, which was measured on
  these runs only.
- The memories' output pins carry ``max_capacitance : "6.4e-14"`` in their Liberty (a limit of
  zero in the library's pF), which this flow's repair cannot meet (704 drivers);
  sign-off does not report them.
