=====================================
Hand-off views against the layout
=====================================

``make check-views`` (``tests/tests.mk``) builds the hand-off views with ``make views``, reads
each mode's SDC view in a timing session (``tests/views/read_sdc.tcl``), then holds the views to
the final DEF and to each other (``tests/views/check_views.py``). It prints one PASS or FAIL
line an item and exits 1 on any FAIL; a file that is missing, or a line that a reader does not
understand, fails every item that needs it. ``make check-views-faults`` runs the same check on a
copy of the views with faults put in by ``tests/cases/views_faults.py`` and expects each by its
message.

Run
===

Commit 52c1dda (the view scripts ``flow/views*.tcl`` and the Makefile's ``views`` target as at
cc24e05), in the shared build: ``make check-views PNR_THREADS=4`` (31.0 s, of which the views
about 25 s and the check 9 s), then ``make check-views-faults PNR_THREADS=4`` (30.3 s). The
layout is the one in ``build/anc_engine``: ``final/anc_engine.def`` (sha256 c5109a3de297db8f...)
and ``final/anc_engine.gds`` of 26 December 01:32 UTC, written from ``layout/7_eco.odb``; make
finds them up to date with the sources of commit 52c1dda. The build does not record the commit
that made them. The output of the run is ``build/views_check/check_views.log``.

Results
=======

===================== ============================================================= ======
Item                  What this run found                                           Result
===================== ============================================================= ======
lef macro             one MACRO, anc_engine, CLASS BLOCK                            PASS
lef size              SIZE 4520.16 x 1417.5 um, the DEF's die                       PASS
lef pins              106 ports, each a PIN of the netlist's direction and the      PASS
                      DEF's USE
lef signal shapes     106 signal pins, each with the DEF's layer and rectangles     PASS
lef supply pins       VDD 52 straps, VSS 52 straps on TopMetal1, equal to the DEF's PASS
                      TopMetal1 stripes and to its VDD and VSS pin shapes
lef obs               OBS on Metal1 to Metal5 and TopMetal1, every layer that       PASS
                      carries wires in the DEF
lef outline           6 OBS rectangles (one a layer) and 6 strap rectangles reach   FAIL
                      0.63 um beyond SIZE: OBS from y = -0.63 to 1418.13 um
lef TopMetal2         no pin and no OBS on TopMetal2                                PASS
lib slow cell         one cell anc_engine                                           PASS
lib slow pins         106 pins, the netlist's ports with their directions           PASS
lib slow clock        clk_core is a clock pin                                       PASS
lib slow input arcs   51 inputs with setup and hold against clk_core; clk_core,     PASS
                      scan_en, test_mode (case analysis) and rst_n (false path,
                      asynchronous) excused
lib slow output arcs  51 outputs, each with a rising-edge arc from clk_core         PASS
lib slow conditions   nom_voltage 1.08 V, nom_temperature 125 C, as the slow cell   PASS
                      library; no operating_conditions group
lib fast ...          the same five items at the fast corner                        PASS
lib fast conditions   nom_voltage 1.32 V, nom_temperature -40 C, as the fast cell   PASS
                      library
lib fast below slow   416 delay and clock tables smaller at the fast corner at      PASS
                      every index point; 205 setup and hold tables differ from the
                      slow ones
netlist ports         module anc_engine, 106 ports, the same in the LEF and both    PASS
                      Liberty views
netlist nets          112,832 nets, the same names as the DEF's NETS                PASS
spef slow/fast design ``*DESIGN "anc_engine"`` in both                              PASS
spef slow/fast nets   112,829 ``*D_NET`` in each, one for each netlist net with     PASS
                      wires (net2, net424 and net425 have no pin and no wire)
sdc func, sdc shift   read after the netlist, linked from the slow and fast         PASS
                      Liberty views of the cells and memories, with no error or
                      warning
gds                   top cell anc_engine, bounding box (0, -0.63) to (4520.16,     FAIL
                      1418.13) um against the die (0, 0) to (4520.16, 1417.5)
===================== ============================================================= ======

28 items passed and 2 failed.

Faults seen to fail
===================

``make check-views-faults`` passed: the check exited 1 on the copy, and each of these lines was
found in ``build/views_check/faults/check_views.log``:

- LEF pin s_axis_tvalid moved 2 um east: ``FAIL lef signal shapes: 1 of 106 signal pins differ
  from the DEF: s_axis_tvalid (LEF Metal2 (2662.06 1416.78 2662.26 1417.5), DEF Metal2 (2660.06
  1416.78 2660.26 1417.5))``
- LEF SIZE 0.48 um narrower: ``FAIL lef size: SIZE (4519.68 1417.5), DEF die (4520.16 1417.5)
  um``
- fast rise delay from clk_core to m_axis_tvalid three times its own: ``FAIL lib fast below
  slow: 1 of 621 tables not faster at the fast corner: m_axis_tvalid rising_edge cell_rise: fast
  3.5565 ns, slow 2.7184 ns``
- ``*D_NET`` of s_axis_tvalid left out of the slow SPEF: ``FAIL spef slow nets: nets with wires
  and no *D_NET: s_axis_tvalid; *D_NET of no netlist net: none``
- fast SPEF missing: ``FAIL spef fast design: cannot read fast SPEF: [Errno 2] No such file or
  directory: ...``

The unchanged slow SPEF design item still passed in the copy. Outside the make target, a LEF
with an unknown statement in a pin (``PROPERTY``) and a Liberty file with a simple attribute
that lacks its colon failed every item that reads them ("cannot read ... line 945: expected
'('"), and a missing views folder failed all 30 items.

Failing items on the real views
===============================

``lef outline`` and ``gds`` fail for one reason, which lies in the layout and not in the view
scripts: the views copy it faithfully (``make views`` copies the GDS, and
``write_abstract_lef -bloat_occupied_layers`` draws each layer's OBS over the layout's extent).

- The floorplan makes the core the die (``flow/floorplan.tcl``, "OUTLINE AND ROWS"), and in the
  pin channel between the memories the rows reach both long edges: ``ROW_0_4`` at y = 0 from
  x = 2256.00 to 2691.36 um and ``ROW_374_4`` from y = 1413.72 to 1417.50 um, x = 2623.68 to
  2691.36 um.
- The Metal1 rails on those edges (``SHAPE FOLLOWPIN ( 2256000 0 ) ( 2691360 0 )``, 0.44 um wide)
  and the cells in those rows reach over the die: 0.22 um on the south edge and 0.39 um on the
  north edge (NWell of the cells in the top row).
- The grid stacks vias from the Metal1 rails to TopMetal1 at every strap (``flow/pdn.tcl``,
  ``add_pdn_connect -layers {Metal1 TopMetal1}``), also on those edge rails; the TopVia1 stack is
  1.26 um tall and centred on the die edge, and the TopMetal1 straps are drawn over it. In the
  DEF, the VDD strap at x = 2624.4 um runs to y = 1418.13 um, and the VSS straps at x = 2322.0,
  2408.4, 2494.8, 2581.2 and 2667.6 um start at y = -0.63 um. The LEF's VDD and VSS pins carry
  these rectangles, so they too reach outside SIZE.
- No memory reaches over the die; every shape outside it comes from those two rows and their
  grid.

A chip that places the block by its LEF outline and abuts or nears it on the north or south edge
meets block geometry up to 0.63 um outside that outline, on TopMetal1 among others. The check
stays as it is; the fault is listed here and left to the layout.

Two runs in scratch clones of commit f6f1835 under ``build/views_check`` (6 threads, logs kept
in ``build/views_check/trial_evidence``):

- unchanged, ``make final`` (about 2 minutes) wrote a final DEF equal bit for bit to the one
  judged above (sha256 c5109a3de297db8f...), with 0 gcell edges over the adjusted capacity and
  ECO-stage slack of +0.944 ns setup and +0.072 ns hold (flow extraction);
- with two lines added to ``flow/floorplan.tcl`` after the other keep-outs, ``keep_out 0 0
  $width $row_height`` and ``keep_out 0 [expr {$height - $row_height}] $width $height``, no row
  lay on either long edge, the router left 0 DRC markers and 0 antenna violations, the ECO stage
  read +0.849 ns setup and +0.061 ns hold, but the final global route had 23 gcell edges over
  the adjusted capacity, in the register file's region (x 2,484 to 2,498 um, y 590 to 734 um),
  so the flow's gate refused the final DEF. With that overflow listed in the clone's
  ``signoff/pending`` (in the clone only), ``make check-views`` passed all 30 items, ``lef
  outline`` and ``gds`` included (bounding box equal to the die).

So removing the edge rows mends the views but moves the placement enough to bring back
global-route overflow; the layout would need its routability closed again on that floorplan.

Run on the layout without edge rows
===================================

Commit b8800cc takes the rows on the long edges out in ``flow/floorplan.tcl`` and sizes the
register file's region for 55% cell density, which brought the final global route back to 0
gcell edges (``runs/grt_congestion.rst``). On a clean export of b8800cc, after the whole
sign-off (``runs/signoff.rst``), ``make check-views`` passed all 30 items, ``lef outline`` and
``gds`` included: no LEF rectangle and no GDS shape lies outside the die.

The rule of fast below slow
===========================

Delay tables (``cell_rise``, ``cell_fall``, ``rise_transition``, ``fall_transition`` of the
rising-edge and clock-tree arcs) and the clock's minimum period and pulse width must be smaller
at the fast corner at every index point of the slow table, the fast table being read there
(linear between and beyond its points, since the two corners' indices differ). Fast over slow
ran from 0.417 to 0.458 for the clock-to-output delays, 0.448 to 0.473 for the clock insertion
delays, and 8.098 ns against 3.492 ns for the minimum period.

Setup and hold tables are differences of clock and data delays, and their order between
corners is not fixed: at the slow corner the setup of s_axis_tlast (fall, both slews 0) is
-0.480 ns and at the fast corner -0.282 ns; the hold of scan_in[3] (fall, clock slew 0, data
slew 1.263 ns) is 0.057 ns slow and 0.092 ns fast. Of the 205 setup and hold tables, 102 (96
of 103 setup, 6 of 102 hold) are not smaller at every point. The check therefore requires a
setup or hold table only to differ from the slow corner's, which a fast view written with the
slow libraries would not, and prints the count of those not smaller at every point.

What the check does not cover
=============================

- The values of the views are not recomputed: no arc is timed against the layout, and the SPEF
  values are not compared with an extraction. The two SPEF files come from the one nominal
  extraction model and differ only in rounding (28 lines of 2.46 million).
- Antenna values of the LEF pins, the LEF's site, symmetry and foreign data, and the pins'
  USE CLOCK (clk_core is USE SIGNAL in both the DEF and the LEF) are not judged.
- The GDS is judged by its top cell and bounding box only; it is not compared with the DEF shape
  by shape, and it is not run through DRC or LVS here.
- The netlist is compared by ports and net names, not by instances or connections.
- Inputs excused from setup and hold are those of ``set_case_analysis`` and the start points of
  ``set_false_path -from [get_ports ...]`` in the functional SDC view; the shift mode's arcs are
  not modelled in the Liberty views and are not checked.
- In the DEF, only DIEAREA, UNITS, PINS, the special nets' TopMetal1 wires and the layers and
  names of the NETS are read; other DEF lines are passed over.
- The SDC views are read, not judged against ``constraints/``; a warning or error while reading
  fails the item.
- ``make ci`` runs both targets (since b8800cc).
