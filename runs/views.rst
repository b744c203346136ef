=====================================
Hand-off views against the layout
=====================================

``make check-views`` (``tests/tests.mk``) builds the hand-off views with ``make views``, reads
each mode's SDC view in a timing session (``tests/views/read_sdc.tcl``), then holds the views to
the final DEF and to each other (``tests/views/check_views.py``). It prints one PASS or FAIL
line an item and exits 1 on any FAIL; a file that is missing, or a line that a reader does not
understand, fails every item that needs it. ``make check-views-faults`` runs the same check on a
copy of the views with faults put in by ``tests/cases/views_faults.py`` and expects each by its
message. ``make views-correlation`` times each Liberty model against flat timing of the layout
(``flow/views_correlation.tcl``, ``tests/views/correlate.py``), and ``make
views-correlation-faults`` sees it fail on a model with one arc changed
(``tests/cases/views_arc_fault.py``).

Views for each mode and corner (28bc249)
========================================

The Liberty views modelled the functional mode alone, so ``rst_n`` and the scan ports could not
be timed at the block's boundary. The models and the SPEF views came from the flow's nominal
extraction, not from sign-off's corners, and nothing timed a model against the layout. The
requirements for the hand-off views ask for both modes at both corners, a correlation with the
layout, antenna data on the LEF pins and a manifest of the views folder.

We changed the following:

- ``flow/views.tcl`` writes one model a mode and corner (four), each in a session with one
  corner's libraries, on sign-off's corner SPEF, from the mode's SDC with ``set_driving_cell``
  kept on the data inputs only (``[all_inputs -no_clocks]``). It stops if the SDC has other than
  one such line.
- ``make views`` takes the SPEF views from ``build/anc_engine/parasitics/`` (``make
  parasitics``), empties the views folder first, puts the logs in ``build/anc_engine/views_work``
  and ends with ``manifest.txt`` (``flow/views_manifest.tcl``), which stops on a file it does not
  know or a view that is missing. The SDC views are written after the slow SPEF is read, as
  sign-off reads them, so their reference pin is picked on extracted wires.
- ``check-views`` judges each of the four models, fast against slow in each mode, the LEF pins'
  gate and diffusion areas against the DEF's connections and the cell LEFs, and the manifest
  (45 items). An input under ``set_false_path -hold`` needs a setup arc alone.
- ``make views-correlation`` compares each model with flat timing port by port (below), and
  ``make signoff`` and CI run it and its fault case.

Two probes in scratch sessions (func at slow, on the SPEF of sign-off's extraction) explained
what the model writer does. A model written with ``set_driving_cell`` on ``clk_core`` was equal
byte for byte to one written without it, so this writer does not count the clock's driver; the
views leave it out all the same. With the derates set to 1.0, the setup and hold tables, the
minimum period and the pulse width changed (209 tables), and the 408 clock-to-output tables and
the clock-tree tables did not. The delay arcs are therefore underated and the checks derated,
and the wrapper of the correlation keeps the mode's derates.

The antenna data was not missing. ``write_abstract_lef``, unchanged, writes each pin's
``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` by layer (the area that the pin reaches up to that
layer), with partial metal areas and the largest ratios. What was missing was a check of them.

Run
---

The layout was built in this worktree with ``make final PNR_THREADS=4 SYNTH_THREADS=4`` (3 min
10 s) from sources equal to 09ab163; the later commits change no layout script. ``make
parasitics`` is not on this branch, so the SPEFs came from ``signoff run signoff/anc_engine.toml
--only parasitics -j 4 --out build/so_par`` on that layout (5 min 9 s, ``PASS parasitics 3 of 3
items passed``), copied as ``build/anc_engine/parasitics/anc_engine_slow.spef`` and
``anc_engine_fast.spef`` (the files ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``). The
targets then ran on commit 28bc249, each with ``PNR_THREADS=4``:

=================================== ========= ===========================================
Target                              Wall time Result
=================================== ========= ===========================================
``make views``                      18.6 s    11 files and the manifest
``make check-views``                31.3 s    45 of 45 items passed
``make check-views-faults``         33.5 s    every fault found
``make views-correlation``          30.6 s    failed at 3 of 105 ports, in every mode
                                              and corner
``make views-correlation-faults``   23.0 s    the changed arc found
=================================== ========= ===========================================

The correlation's time includes ``make views``. Its four flat sessions took 1.8 to 2.8 s each.

========================= =================================== ==================================
                          Before (52c1dda)                    After (28bc249)
========================= =================================== ==================================
Liberty views             func at slow and fast               func and shift at slow and fast
SPEF views                flow's nominal extraction           sign-off's slow and fast SPEF
Models written on         flow's nominal extraction           sign-off's corner SPEF
check-views items         30                                  45
Timed against the layout  no                                  every port, both modes and corners
========================= =================================== ==================================

Lines of ``build/views_check/check_views.log``::

    PASS lef antenna: 106 signal pins with the layout's areas: gate area on each of 55 inputs,
      diffusion area on each of 51 outputs
    PASS lib func slow input arcs: 52 inputs with their setup and hold arcs against clk_core;
      excused: clk_core (clock), scan_en, test_mode (case analysis), none (false path); setup
      alone: rst_n (false hold)
    PASS lib shift fast below slow: 416 delay and clock tables smaller at the fast corner at
      every index point; 206 setup and hold tables differ from the slow ones (95 of them are not
      smaller at every point, which a difference of delays allows)
    PASS manifest: 11 files listed with mode, corner and maker; commit 28bc249

``check-views-faults`` found, beside the five earlier faults, ``FAIL lef antenna: 1 of 106
signal pins without the layout's antenna areas: m_axis_tvalid (LEF gate 0.0000 diffusion 0.0000
um2, layout gate 0.0000 diffusion 0.7086 um2)`` and ``FAIL manifest: files not listed:
anc_engine_shift_fast.lib; listed and not there: anc_engine_fast.spef``. The fast arc that is
made slower now lies in the functional model, and the shift models' own item still passes.

Correlation
-----------

Each flat session reads ``layout/7_eco.odb``, the corner's SPEF and the mode's SDC, and writes
the SDC as read and the reference register's arrivals. The wrapper session links a module with
the block's ports around one instance of the model and reads that SDC with each
``-reference_pin`` replaced by its arrival. The tolerance is 10 ps or 2% of the delay inside the
block (doc/integration.rst, "Hand-off views", where it is derived).

The flat sessions agree with sign-off's own timing of the same layout and SPEF, which the
parasitics run above also wrote (``build/so_par/timing``). In shift mode the worst paths of
sign-off's reports are those of ``rst_n``: recovery slack +27.1853 ns and removal slack
+0.4478 ns at slow against +27.1841 ns and +0.4476 ns here, and +31.7872 ns and +0.1836 ns at
fast in both.

Worst differences, model less flat, in ps:

====== ====== ======== ======== ======= ======= ============== ============== ==============
Mode   Corner Latest   Earliest Setup   Hold    ``scan_in[0]`` ``scan_in[1]`` ``scan_in[2]``
              clock to clock to slack   slack   setup, hold    setup, hold    setup, hold
              output   output
====== ====== ======== ======== ======= ======= ============== ============== ==============
func   slow   +8.6     +6.7     -8.6    -7.4    -78.6, +63.4   -23.6, +18.3   -24.3, +22.2
func   fast   +6.1     +4.6     -6.1    -5.6    -39.2, +26.8   -15.8, +10.7   -16.8, +13.5
shift  slow   +8.6     +6.7     -8.6    -7.4    -78.6, +63.4   -23.6, +18.3   -24.3, +22.2
shift  fast   +6.1     +4.6     -6.1    -5.6    -39.2, +26.8   -15.8, +10.7   -16.8, +13.5
====== ====== ======== ======== ======= ======= ============== ============== ==============

The setup and hold columns give the ports that meet the tolerance. From
``build/anc_engine/views_correlation/correlation.log``::

    NOTE correlation func slow: rst_n setup slack: bound by set_max_delay -ignore_clock_latency,
      which the model's arc counts from the clock pin, so not compared; flat 1.5544 ns, model
      3.4557 ns; 0.6448 ns inside the block, latest arrival at the pin 3.6534 ns
    FAIL correlation func slow: scan_in[0] hold slack: model 1.2516 ns, flat 1.1882 ns,
      difference +63.4 ps, allowed 15.5 ps
    FAIL correlation func slow: scan_in[0] setup slack: model 3.9850 ns, flat 4.0636 ns,
      difference -78.6 ps, allowed 19.5 ps

The check fails, and stays failing, at ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[2]``. Their
nets run 1,227, 1,026 and 831 um from the pins on the north edge to their first cells, the
slew-repair buffers ``load_slew18526`` to ``load_slew18528`` near (1,868 to 2,205, 1,017 to
1,032) um. The nets of the other timed inputs carry at most 17.4 um of wire. The model turns that
wire into 0.27 pF of pin capacitance, and in the wrapper the driver brings the signal to the pin
83 ps later for setup and 79 ps later for hold than in flat timing (5.113 ns against 5.030 ns,
and 2.131 ns against 2.052 ns, at slow), close to the whole difference. The remedy lies
in the layout, a buffer at each of those pins, and not in the views. ``rst_n`` in functional
mode is reported and not compared, and in shift mode its recovery and removal arcs agree within
6 ps.

``views-correlation-faults`` made the setup arc of ``s_axis_tvalid`` in the functional slow
model 0.1 ns later at every index point: ``FAIL correlation func slow: s_axis_tvalid setup
slack: model 2.2315 ns, flat 2.3253 ns, difference -93.8 ps, allowed 45.0 ps``, and no other
model or port changed its lines.

Not checked in this run: ``make signoff`` itself, since a whole sign-off is not run here, and
the views with ``make parasitics``, which this branch lacks. The correlation covers the SDC's
driver and load only, not the range of the models' tables.


Run at 52c1dda
==============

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

Port buffers
============

The correlation above failed at ``scan_in[0]`` to ``scan_in[2]``. Placement repair had buffered
those nets before the clock-tree stage, so ``buffer_ports`` gave them no port buffer, and their
wires ran from the north pins to repair buffers near the west end of each chain. The clock-tree
stage (flow/cts.tcl) now puts a buffer (sg13g2_buf_4, dont-touch) beside the pin of every input
whose loads lie over ``PORT_BUFFER_REACH`` = 200 um from it, the clock and the ports held by case
analysis aside. A first try at 50 um also buffered ``rst_n``, whose repair buffer then moved
270 um off and lengthened its path to the synchronizer by 0.73 ns, so the reach was raised; at
142 um of wire ``rst_n`` correlates within 3 ps in shift mode.

Rerun on the layout of commit 24cba27 (``make final views check-views views-correlation
views-correlation-faults``, 8 threads): check-views 45 of 45 items, and every port within the
tolerance. Worst differences, model less flat, in ps:

====== ====== ============================= ============================
Mode   Corner Before (09ab163):             After (24cba27):
              setup, hold at scan_in[0]     worst setup, hold of any port
====== ====== ============================= ============================
func   slow   -78.6, +63.4 (FAIL)           -9.6, -4.7
func   fast   -39.2, +26.8 (FAIL)           -3.8, -3.2
shift  slow   -78.6, +63.4 (FAIL)           -9.6, -4.7
shift  fast   -39.2, +26.8 (FAIL)           -3.8, -3.2
====== ====== ============================= ============================

::

    PASS correlation func slow: 306 figures of 103 ports within 10 ps or 2% of the delay inside
      the block; worst hold clock to output scan_out[10] +4.2 ps; hold slack s_axis_tdata[31]
      -4.7 ps; setup clock to output scan_out[1] +9.6 ps; setup slack scan_out[1] -9.6 ps

The worst setup difference, 9.6 ps, lies close to the 10 ps bound and is a scan output's
clock-to-output delay.

What the check does not cover
=============================

- The SPEF values are not compared with an extraction; the files are sign-off's own. The
  models' arcs are timed against the layout by ``make views-correlation``, at the SDC's driver
  and load only.
- Of the LEF pins' antenna data, only the gate and diffusion areas are judged. The partial metal
  areas, the largest ratios, the LEF's site, symmetry and foreign data, and the pins' USE CLOCK
  (clk_core is USE SIGNAL in both the DEF and the LEF) are not.
- The GDS is judged by its top cell and bounding box only; it is not compared with the DEF shape
  by shape, and it is not run through DRC or LVS here.
- The netlist is compared by ports and net names, not by instances or connections.
- Inputs excused from setup and hold are those of ``set_case_analysis`` and the start points of
  ``set_false_path -from [get_ports ...]`` in each mode's SDC view; a start point of
  ``set_false_path -hold`` needs a setup arc alone. ``scan_en`` and ``test_mode`` are held in
  both modes, so no model times them.
- In the DEF, only DIEAREA, UNITS, COMPONENTS (names and cells), PINS, the special nets'
  TopMetal1 wires and the layers, names and connections of the NETS are read; other DEF lines
  are passed over.
- The SDC views are read, not judged against ``constraints/``; a warning or error while reading
  fails the item.
- ``make ci`` runs both targets (since b8800cc), and the correlation and its fault case since
  66e927e.
