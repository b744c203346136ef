=====================================
scan_en timed in shift mode (ECO 1)
=====================================

``scan_en`` enters on the north edge and drives the scan enable (SCE) of all 17,743 scan
flip-flops and the test enable of all 371 clock gates. Release 1.0 holds it by case analysis in
both modes, at 0 in ``func`` and at 1 in ``shift``, so that network is timed in neither mode and
the shift models have no arc for it. ECO 1's shift constraints (``eco/eco1/constraints.patch`` on
``constraints/shift.sdc``) no longer hold it. It keeps the tester's budget of every other port,
15 ns late and 0 ns early (30% of the 50 ns shift period), counted from the mean register clock
arrival, and ``test_mode`` stays at 1. Both edges of ``scan_en`` are then timed to every scan
flip-flop and clock gate at every corner. The capture paths (``scan_en`` low, ``test_mode``
high) are timed as well, at the 50 ns shift clock.

All figures below come from the layout of release 1.0, rebuilt in this worktree with ``make final
PNR_THREADS=4 SYNTH_THREADS=4`` at commit ee465eb. ECO 1 does not touch this network, and its own
layout (``build/eco1/layout/eco1.odb``) did not exist yet, so every run here must be repeated on
it.

The network
===========

``flow/scan_enable.tcl`` builds the tree after global placement from sg13g2_buf_2 with eight
loads each. Placement repair and the later repair steps then added buffers and inverter pairs
(``load_slew``, ``rebuffer`` and ``fanout`` instances), so on the routed layout the network holds
2,280 buffers and 976 inverters in 17 levels. The port stage gives no buffer to ``scan_en``
(``PORT_BUFFER_EXCLUDE`` in flow/config.mk), since case analysis held it in every mode. Its port
net therefore runs 2.1 mm to three buffers that stand 1.0 to 1.36 mm from the pin, and it loads
the pin with 0.436 pF.

The check
=========

``make eco1-scan-enable`` runs ``eco/eco1/scan_enable.tcl`` once at each corner, with that corner's
libraries alone and its SPEF from ``make eco1-parasitics``, which extracts ``ECO1_DB`` as ``make
parasitics`` does (cut resistances set again, capacitance times 1.12 at slow and 0.88 at fast).
The script walks the network from the port through buffers and inverters and counts its
endpoints. At slow it reports the setup slack and at fast the hold slack, from each edge of
``scan_en`` to each endpoint, together with the depth, the latest arrival and the worst slew. It
fails on a negative slack, on an endpoint that either edge leaves untimed, on an endpoint that is
neither a flip-flop nor a clock gate, and on a network pin that the slew check lists over its
limit. The make step also fails when a figure is missing from either corner's report.

``make eco1-scan-enable-faults`` sees it fail on two inputs:

- ``tests/cases/scan_enable_tight.sdc``, read after ECO 1's shift constraints, brings
  ``scan_en`` 45 ns late and up to 1 ns early and sets a 1 ns slew limit::

    FAIL scan enable: setup slack -4.462 ns at u_orf.gen_entry[29].u_entry_gate.u_cell/SCE from a rise of scan_en
    FAIL scan enable: hold slack -0.454 ns at gen_lane[7].u_lane.gen_slot[2].slot_q[7]$_DFF_P_/SCE from a fall of scan_en
    FAIL scan enable: slew over its limit at scan_en_l3_2_buf/X

  27 network pins were over the 1 ns limit at slow and none at fast.
- The release's ``constraints/shift.sdc`` holds ``scan_en``, so no path starts from it::

    FAIL scan enable: 18114 of 18114 endpoints without a setup check from a rise of scan_en, such as ...
    FAIL scan enable: no setup_slack_ns in build/eco1/scan_enable_faults/held/slow.txt

Runs
====

Each target ran with ``ECO1_DB=build/anc_engine/layout/7_eco.odb``,
``ECO1_DEF=build/anc_engine/final/anc_engine.def``,
``ECO1_GDS=build/anc_engine/final/anc_engine.gds`` and ``PNR_THREADS=4``, on commit 96a8125 unless
another is named.

================================================ ========= ========================================
Command                                          Wall time Result
================================================ ========= ========================================
``make final`` (ee465eb)                         about 4   release 1.0 layout, 215 s in the stage
                                                 min       logs
``make parasitics``                              7 s       slow and fast SPEF of 7_eco.odb
``make eco1-scan-enable``                        12 s      PASS, figures below
``make eco1-scan-enable-faults``                 18 s      each fault failed as expected
``signoff run build/eco1_base/anc_engine_eco1``  389 s     8 groups passed, SIGNOFF PARTIAL
``.toml --only timing -j 4 --out``
``build/signoff_eco1_timing`` (e5119e7)
``make eco1-check-views``                        45 s      45 of 45 items passed
``make eco1-views-correlation``                  24 s      FAIL at scan_en in shift, below
``make eco1-pin-table``, ``eco1-pin-table-``     2 s       equal to doc/pin_table.rst; the moved
``faults``                                                 pin found
================================================ ========= ========================================

The sign-off run read a copy of ``signoff/anc_engine_eco1.toml`` under build/ whose ``[files]``
name the release's DEF, GDS and synthesis netlist. Everything else is the committed
configuration, so the modes read ``build/eco1/src/constraints/*.sdc`` from ``make eco1-src``.
Sign-off extracts its own parasitics, which differ slightly from those of ``make parasitics``
(runs/corner_parasitics.rst).

Figures
=======

============================== ============================== ==============================
Figure                         ``make eco1-scan-enable``      sign-off ``--only timing``
============================== ============================== ==============================
Setup, slow                    +25.538 ns                     +25.483 ns
Hold, fast                     +0.546 ns                      +0.550 ns
Endpoints timed                18,114 on each edge            18,114 for setup and for hold
                                                              at each corner
Depth                          17 levels (2,280 buffers and   not reported
                               976 inverters)
Latest arrival from the pin    8.290 ns slow, 3.017 ns fast   not reported
Worst slew                     1.493 ns slow, 0.573 ns fast,  0 pins over their limit at
                               no pin over its limit          every corner
============================== ============================== ==============================

The 18,114 endpoints are the SCE pins of 17,743 flip-flops and the test enables of 371 clock
gates. Both runs find the worst setup at ``u_orf.gen_entry[29].u_entry_gate.u_cell/SCE`` (a rise
of ``scan_en``) and the worst hold at ``gen_lane[7].u_lane.gen_slot[2].slot_q[7]$_DFF_P_/SCE`` (a
fall). The furthest pin by levels is ``gen_lane[8].u_lane.gen_slot[3].slot_q[4]$_DFF_P_/SCE``, the
latest by arrival ``u_orf.gen_read[5].select_q[28]$_DFF_P_/SCE`` and the worst slew is at
``u_hist.model_din[39]$_DFFE_PN0P_/SCE``.

Sign-off also gives setup +31.291 ns at fast and +29.192 ns at typical, and hold +1.727 ns at
slow and +0.946 ns at typical, all from ``scan_en`` (``timing/shift/*/sta.tsv`` of the run). The
setup paths from ``scan_en`` to the register file's entry gates are now the worst setup paths of
mode ``shift`` at slow. The worst hold of the mode, +0.075 ns at fast, is still the functional
register-file path that ``func`` also has. The run's groups and figures::

    PASS  slack        42 of 42 items passed, 243 s
    PASS  clocks       10 of 10 items passed, 388 s
    PASS  constrained  19 of 19 items passed, 388 s
    figures: period_ns=9.0422 setup_slack_ns=0.5451 hold_slack_ns=0.075334 timed_endpoints=94591 exceptions=5 excepted_endpoints=6 max_delays_ns=4.5211

Port skew in shift is 0.126 ns at slow over 17,743 registers on port paths, against 1.5 ns
allowed.

The release's shift constraints against ECO 1's, on the same layout (the release's column from
the fault run above and from ``make check-views`` and ``make views-correlation`` at 96a8125):

================================= ============================ ============================
Item                              Release 1.0 ``shift.sdc``    ECO 1 ``shift.sdc``
================================= ============================ ============================
``scan_en``                       held at 1                    15 ns late, 0 ns early
Endpoints timed from ``scan_en``  0 of 18,114                  18,114 on each edge
Shift model inputs with setup     52                           53
and hold arcs
Shift correlation figures         308, all within tolerance    310, ``scan_en`` hold beyond
================================= ============================ ============================

Hand-off views
==============

``make eco1-views`` writes the shift models from ECO 1's constraints, so they carry setup and
hold arcs on ``scan_en`` (53 inputs with both arcs, against 52 in the release's shift models).
``make eco1-check-views`` passed 45 of 45 items. ``make eco1-views-correlation`` fails at
``scan_en`` alone::

    FAIL correlation shift slow: scan_en hold slack: model 1.8082 ns, flat 1.7234 ns, difference +84.8 ps, allowed 28.8 ps
    FAIL correlation shift fast: scan_en hold slack: model 0.6001 ns, flat 0.5462 ns, difference +53.9 ps, allowed 10.7 ps

The setup slack differs by -85.1 ps at slow and -48.6 ps at fast, within 2% of the delay inside
the block (8.3 ns at slow). The model puts the 2.1 mm port net into the pin capacitance, so a chip that times the
block by its model sees 54 to 85 ps more hold slack on ``scan_en`` than the layout has. This is
the fault that the port buffers mended on ``scan_in[0..2]`` (runs/views.rst, Port buffers). A
buffer beside the pin is a new cell, which the metal-only ECO may not add (``cells_added`` at
most 0). The nearest spare buffer, ``spare_128_buf_1`` at (2,591.5, 986.6) um, stands 468 um from
the pin below the MODEL macro. A port net of that length was not tried, but the release's
``scan_in`` nets of 831 to 1,227 um were 64 to 79 ps off, so it is not expected to meet the
10.7 ps allowed at fast. The miss therefore stays with ECO 1 and is reported with its figures.
Flat timing of the layout meets hold on ``scan_en`` by +0.546 ns at fast.

On ECO 1's layout
=================

Every target was run again with its defaults on ECO 1's own database, DEF and GDS (``make
eco1-layout`` at commit b40d562, 8 threads): ``make eco1-scan-enable`` passed with the figures
above to the last digit (setup +25.538 ns at slow, hold +0.546 ns at fast, 18,114 endpoints, 17
levels, worst slew 1.493 ns and 0.573 ns), ``make eco1-check-views`` passed every item, ``make
eco1-pin-table`` found the table equal to doc/pin_table.rst, and ``make eco1-views-correlation``
failed at ``scan_en`` hold with the same figures (+84.8 ps at slow, +53.9 ps at fast), now listed
in signoff/pending. ECO 1 does not touch the network, and its spare NOR2 is no load of it.

The ECO also keeps ``scan_en``'s port net as it is: its wires run on Metal1 to Metal5, and ECO 1
leaves Metal4, Via4 and Metal5 unchanged, so even a spare buffer within reach could not be joined
to it without changing those masks.

What was not run
================

- ``make eco1-scan-enable`` judges setup at slow and hold at fast only. The other corners come
  from sign-off's run above, on the release layout.
- The switch between shift and capture is timed at the 20 MHz shift clock only. At-speed capture
  is not constrained.
- The failure on an endpoint that is neither a flip-flop nor a clock gate was not provoked.
- The slew check takes each pin's limit from the slew report of the timer and lists only pins
  over it. The limit itself is not written into the report.
