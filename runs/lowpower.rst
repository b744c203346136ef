===========================================
Low-power layout (release 3.0): layout runs
===========================================

Runs: ``make lp-layout`` (8 threads) in build/anc_engine_lp at the commits named, with release
1.2's DEF held to its digest (42fe0ba9...) before each, and ``signoff run
signoff/anc_engine_lp.toml --only ...`` into folders of their own. The tree's figures are the
tree stage's lines (``CTS-0901``: the tree builder's latency range on placement estimates) and
the flow's mean flip-flop clock arrival at the slow corner on placement estimates, where release
1.2's tree reads 2.015 ns (``lowpower/clock_walk.tcl`` with arrivals on ECO 2's tree stage).

Clock tree latency
==================

The chip balances to release 1.2's mean register insertion delay, so the low-power tree must
come out within 0.1 ns of it (``make lp-insertion``). The first placement of the low-power RTL
gave a tree 0.24 ns later::

    release 1.2 (make eco2-layout)   Latency 1809.1 - 1930.8 ps, skew 121.7 ps
    low-power, first placement       Latency 2049.8 - 2175.1 ps, skew 125.3 ps

In both trees the latest branch was that of ``u_rsw.u_pair_gate``, which clocked the 416
pair-sum flip-flops of all eight slices and lay 1.23 to 1.26 ns deep below its gate. Release
1.2's tree reached that gate at 0.777 ns through four buffers, the low-power tree at 1.003 ns,
and the tree builder balanced every other branch to it. From there the tree moved with each
placement, since the deepest gated branch moved with it:

=============================================== ==================== ======= =========================
Run                                             CTS-0901 (ns)        Mean    Result
                                                                     (ns)
=============================================== ==================== ======= =========================
First placement, region at 75%                  2.050 - 2.175        2.256   0.24 ns late
Spare flip-flops off their gate during the tree 2.050 - 2.175                no change
``set_max_transition -clock_path 0.25`` (trial) 1.964 - 2.121                skew 157 ps, not kept
A gate a slice for the pair sums, one an adder  1.882 - 1.982                kept (2_rsw_gates.patch)
for the first stage
The same, region at 80% (release 1.2's)         1.695 - 1.803        1.89    one stage ahead of the
                                                                             root: mean 1.977 (3f3534a)
Spare gate enabled by ``scan_en``, gate in the  1.990 - 2.111        2.170   MODEL's lead over the
register tree                                                                window, 4 gcell edges
The same, spare gate off the register tree      2.016 - 2.138        2.220   a root buffer taken out:
                                                                             2.224, no gain
Clock gates moved to the middle of their        1.944 - 2.084        2.134   kept (CTS_GATES_AT_LEAVES);
registers                                                                    sign-off RC +0.171 ns
                                                                             (6d2beef)
No chain ends on a spare, port buffers at       (tree stage)         2.010   kept: sign-off RC +0.045
100 um (2832da4)                                                             ns slow, -0.013 ns fast
=============================================== ==================== ======= =========================

With the pair sums split, the deepest branches were those of the register file's read ports
(1.16 ns below a gate whose x1 output ran 0.41 ns to its branch) and of REFH0's write data (1.10
ns, 64 flip-flops along the macro's pin edge). Moving each gate to the middle of its registers
brought the mean from 2.224 to 2.134 ns; no root buffer had a single load to take out, and that
layout (6d2beef) read +0.171 ns against release 1.2 at slow on sign-off's corner RC (``make
lp-insertion`` failed). The next placement, after the two changes of the next section, came out
at 2.010 ns, and the kept layout reads 2.086 ns at slow and 0.925 ns at fast on sign-off's
corner RC, within 0.045 ns of release 1.2's.

Spare branch
============

The first whole sign-off (``make lp-signoff SIGNOFF_FLAGS=--record`` at 3f3534a, stopped after
it) failed ``constrained``: 208 scan-data inputs (``SCD``) were timed in no mode, each fed by a
spare flip-flop's Q. ``u_spare_gate`` then had its enable tied low, and sign-off's timer stopped
its clock in mode ``shift`` as well as in ``func``, while the flow's timer propagated it in shift.
With the enable on ``scan_en`` as well, a copy of the same layout passed ``constrained`` (19 of
19 items, 94,398 timed endpoints), and the patch was changed so.

The branch then had to be balanced, since in shift the chains pass through the spares:

=============================================== =============================================
Branch                                          Result
=============================================== =============================================
Built after the register tree, gate on a        spares 0.60 ns after the other flip-flops;
buffer beside the port                          the ECO added 1,471 hold buffers
Gate beside the port, stages ahead of it        balanced (2.219 against 2.227 ns); 2 gcell
                                                edges at the mouth of the port's channel
Gate under the north macros, below the port's   2.251 against 2.227 ns; 5 gcell edges there
channel
Gate amid the spares, on the earliest tree      the earliest output within 400 um came at
output within 400 um                            0.957 ns: spares 0.20 ns late
The same within 1,000 um (kept)                 on the root's output (0.340 ns), two stages:
                                                2.172 against 2.151 ns
=============================================== =============================================

Chains and port buffers
=======================

The whole sign-off of 6d2beef passed (30 checks, 18.17 mW), but two project checks failed besides
``lp-insertion``. ``make lp-check-views``: scan_in[11] had no arc against ``clk_core`` in mode
``func``, since its chain began on a spare flip-flop, whose clock stops there. Scan stitching now
swaps a spare flip-flop at either end of a chain for the nearest other one (86da227). ``make
lp-views-correlation``: the models of scan_in[5], [7] and [9] read hold 13 to 14 ps off flat
timing, against 10 ps allowed. With port buffers where loads lie over 100 um from the pin
(``PORT_BUFFER_REACH``, 2832da4) ``rst_n`` gained a buffer, scan_in[5], [7] and [9] none, and
both checks pass on the new layout; which of the two changes mended the correlation was not
separated.

Memory clock lead
=================

With the register tree 0.12 ns later than release 1.2's, MODEL's memory, whose clock pin is the
nearest to the port, led its capture registers by 0.807 ns after the ECO while the mean lead was
0.692 ns, and the ECO stopped on the 0.8 ns bound. The lead stages aim at the middle of the
flow's window plus 0.05 ns on the flow's nominal wires, which read the leads lower than
sign-off's corner RC. The low-power flow's window is therefore 0.36 to 0.80 ns (aim 0.58 ns):
one stage went in at the tree, and the leads after the ECO were 0.522 to 0.666 ns (mean 0.572)
at 6d2beef and are 0.507 to 0.652 ns at slow on sign-off's corner RC in the kept layout.
``make lp-insertion`` holds them to release 1.2's window of 0.5 to 0.8 ns on sign-off's corner
RC.

Global route
============

With the grade's region at 75% of the band's height the final global route kept 5 gcell edges
one track over inside the register file's region. At release 1.2's 80% the layout of 3f3534a
routed with none. Every later placement, which differed from it in the spare gate's enable
alone, left 1 to 6 edges at the mouth of the clock port's channel between MODEL and TAP2 (x
2,570 to 2,621 um, y 979 to 1,073 um), where the north pins' nets turn into the band; the kept
layout has 2. The final DEF passes with the row ``lp-global-route-overflow`` in signoff/pending,
and detailed routing must leave no violation (sign-off ``routing`` and ``drc``).

Setup at sign-off
=================

With the ECO repairing to 0.05 ns on sign-off's corner wires, as the grade does, sign-off read
setup +0.060 ns at 3f3534a: from ``u_hist.reply_source[0]`` (a request copy, now behind
``u_copy_gate``) to ``u_egr.reply_word[9]``, through an ``sg13g2_buf_1`` that drives 205 fF at a
1.29 ns slew. With a margin of 0.3 ns the ECO mends that endpoint and sign-off read +0.373 ns on
the same placement.

Record run
==========

``make lp-signoff SIGNOFF_FLAGS=--record`` at 2832da4 (the layout of ``make lp-layout`` at that
commit, 8 threads)::

    figures: ... cell_area_um2=2.0715e+06 wire_length_um=7.8694e+06 power_mw=17.661 period_ns=9.0422 setup_slack_ns=0.43555 hold_slack_ns=0.044619 timed_endpoints=94399 ...
    SIGNOFF PASS anc_engine_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The DEF that it signed off (sha256 696c0652...) is the one that the CI dry run's clean clone of
cba80af built with ``make lp-layout`` (runs/ci.rst).

The project checks that followed in the same run (``build/signoff_lp-*.log``):

=============================================== =================================================
Checks                                          Result
=============================================== =================================================
lp-reports, lp-insertion, lp-insertion-fault    pass; insertion 2.086 ns slow (+0.045), 0.925 ns
                                                fast (-0.013), leads 0.507 to 0.652 ns
lp-reports-fault                                failed: it looked for a spare flip-flop among the
                                                clock-slew failures, whose clock now stops in mode
                                                func; mended (be69364) and passed alone
lp-check-views, lp-views-correlation            pass
lp-pin-table, lp-pin-table-faults               pass; pin table equal to release 1.2's
lp-check-floorplan and faults, lp-scan-flush,   pass
lp-xcheck, lp-xcheck-netlist, lp-equiv and
fault, lp-early, lp-flow-slack
lp-port-trace, lp-register-trace and fault      pass
release-2-0-digest                              pass (c207a226 after make grade122-layout)
=============================================== =================================================

Power
=====

Sign-off's power in the record run, joined to a walk of the layout's clock network as in
runs/lp_breakdown.rst (whole window; ``make lp-breakdown`` on release 1.2)::

    window ns      total  clock         sequential    combinational macro
    lp     1249966 17.661 6.882         6.665         2.802         1.312

=================================== ============= ============= =============
Part (mW)                           Release 1.2   Release 3.0   Change
=================================== ============= ============= =============
Tree above the leaf gates           6.935 (459)   4.808 (260)   -2.127
Leaf gates                          0.719 (371)   0.825 (422)   +0.106
Tree below the leaf gates           1.093 (2,844) 1.251 (3,128) +0.158
Free flip-flops                     4.299 (913)   1.002 (206)   -3.297
Spare flip-flops                    0.885 (185)   0.008 (209)   -0.877
Gated flip-flops                    5.235         5.655         +0.420
Combinational                       2.780         2.802         +0.022
Memories                            1.312         1.312         0
Total                               23.258        17.661        -5.597
=================================== ============= ============= =============

The estimate for the two measures was 19.17 mW. The tree above the gates lost 2.13 mW, more
than the 1.45 mW of buffers that had clocked only the flip-flops now gated: those buffers went
below the new gates, and with 206 free flip-flops in place of 1,098 the tree above the gates has
260 buffers. The clock slew at every sink stays under 60 ps at the typical corner. The layout of
3f3534a, whose spare gate had its enable tied low, read 17.756 mW.

The picture (``make lp-route-picture``) is runs/lp_route.png.

Not checked
===========

- Each attempt's layout was judged at the tree and at global route; the layouts of 3f3534a and
  of the kept settings went through detailed routing and sign-off.
- The tree's latency moved by up to 0.3 ns between placements that differed in one pin; no run
  was repeated with another placement seed.
- Glitch power is not in any figure.
