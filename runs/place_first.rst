======================================
First placement of the full design
======================================

Run: ``make place check-floorplan picture early`` on a clean export of commit f8cff0c (RTL of
commit 1421b15 with ``LANES`` = 16), 8 threads. The picture is ``runs/place_first.png``, drawn by
``flow/picture.tcl`` from ``build/anc_engine/layout/3_place.def``.

Results
=======

=============================== ======================= ======================================
Measure                         Target                  This run
=============================== ======================= ======================================
Cells after synthesis           about 105,000 placed    90,785 (16,132 registers, 338 gates)
Standard-cell area, synthesis                           1,512,841 um2
Outline                         about 4,520 x 1,450 um  4,520.16 x 1,402.38 um (6.34 mm2)
Starting utilization            62%                     60.3% (1,752,574 um2 over 2,905,128 um2)
Utilization after repair        70% or less (check)     63.7%
Placed setup WNS, slow, func    -0.45 ns or better      +0.563 ns, TNS 0
Scan chains                     16, about equal         16 of 1,008 to 1,009 flip-flops
Scan enable tree                fanout 8 or less        2,355 buffers in 4 levels
Floorplan check                 no finding              0 findings
``signoff run --early``         PARTIAL                 PARTIAL: sdc, constrained, exceptions pass
=============================== ======================= ======================================

Starting utilization is the standard-cell area of the scan-inserted netlist, before global
placement and its repair, over the rows (core less the macros, their 40 um pin-edge halos and the
keep-outs). The height of 1,402 um was set for 62.0% on the RTL in the working tree at the time,
which had 16,900 registers; the committed RTL has 16,132 and lands at 60.3%. The height is to be
set again from the frozen RTL.

The same flow on a clean export of commit 7779ac4, whose RTL (commit 381f9c4) has per-entry
register-file registers and 16,884 flip-flops:

=============================== ================ ================
Measure                         f8cff0c          7779ac4
=============================== ================ ================
Flip-flops after scan swap      16,132           16,884
Starting utilization            60.3%            61.8%
Placed setup WNS, TNS           +0.563 ns, 0     +0.574 ns, 0
Scan chains                     1,008 to 1,009   1,055 to 1,056
Scan enable buffers             2,355            2,464
Floorplan check findings        0                0
=============================== ================ ================

Worst setup slack by unit (slow corner, functional mode, ideal clocks, 5% OCV, 0.27 ns
uncertainty, placement parasitics), from ``build/anc_engine/layout/place_units.rpt``::

    gen_lane[*]      0.932  gen_lane[6].u_lane.a_op[1]$_DFF_P_/Q -> gen_lane[6].u_lane.product[38]$_DFF_P_/D
    u_hist           1.304  u_ing.beat_data[28]$_DFFE_PP_/Q -> u_hist.rf_read_entry[35]$_DFFE_PP_/D
    u_orf            1.293  u_orf_stage.rf_wr_data[69]$_DFF_P_/Q -> u_orf.storage[965]$_DFF_P_/D
    u_rsw            0.706  u_rsw.tree1_sum[104]$_DFF_P_/Q -> u_rsw.tree2_sum[103]$_DFF_P_/D
    u_tap0           0.563  u_tap0.u_macro/A_DOUT[31] -> u_tap0.dout[31]$_DFF_P_/D
    u_model          0.662  u_model.u_macro/A_DOUT[48] -> u_model.dout[48]$_DFF_P_/D
    u_refh0          1.414  u_refh0.u_macro/A_DOUT[29] -> u_refh0.dout[29]$_DFF_P_/D

The SRAM read paths bind (7.3 to 7.5 ns of access at the slow corner); they gain the early SRAM
clock of the plan only once the tree is built.

Run time and memory (wall, peak):

============================ ============= ========
Stage                        Wall          Peak
============================ ============= ========
synthesis                    7.5 s         0.50 GB
floorplan                    5.8 s         0.19 GB
scan flip-flop swap          5.0 s         0.12 GB
power grid                   0.4 s         0.14 GB
global placement, scan       7.7 s         0.79 GB
placement repair             3.9 s         0.54 GB
============================ ============= ========

Turned memories (design review DR-8)
====================================

``flow/trial_refh.tcl`` routed the 653 nets of REFH0 and REFH1 with the 2,060 cells on them, on
this placement: the router ended with 0 violations and ``check_wiring`` found 0 faults, so the
Metal2 pins that leave against Metal2's direction can be reached. On the grid, each turned
macro has 2 TopMetal1 straps of each net across it, joined to its Metal4 bars by 136 stacked
vias per net, and ``check_power_grid`` finds every shape of VDD and VSS connected. The turned
floorplan therefore stands; the fallback with twelve macros in the strips was not needed.

Grid
====

The first grid had its Metal5 straps over rails of the other net, and the grid builder then left
those rails without vias and stopped on unrepairable channels (PDN-0178, PDN-0179). The Metal5
straps now lie midway between two rails, at a pitch of 14 rows (52.92 um). Rows too narrow for a
strap (gaps of 10 um between macros, slivers beside the halos, the corners beside REFH0 and
REFH1) are removed. The supply pins are the TopMetal1 straps alone.

What was not run
================

- No clock tree, routing, hold timing or fast corner: not in this stage.
- A global route of this placement, read for the next stage and not part of the flow, leaves
  2,395 gcell edges over the reduced capacity (all with free tracks), mostly in the register
  file's region, and estimates -0.72 ns of setup slack on ``u_ing.beat_data[29]`` to
  ``u_hist.model_addr[5]``, through two nets of about 0.25 pF each. Placement repair does not
  repair setup; the step after the tree must.
- Static IR drop was not analysed. The TopMetal1 pitch of 90 um per net assumes the chip's
  TopMetal2 straps cross at 100 um or less.
- 39 output ports have no slew limit in the constraints (RSZ-9982); the specification sets none.
