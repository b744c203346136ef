==================================
Power breakdown of release 1.2
==================================

Runs: ``make lp-breakdown`` at commit 36a9529 plus the breakdown files (lowpower/breakdown.mk),
on release 1.2's routed layout (ECO 2, DEF digest 42fe0ba9, held by ``lp-base``). Each window is
a sign-off power run of its own (``signoff run lowpower/breakdown_NAME.toml --only power --out
build/lp_breakdown/NAME``), a copy of ECO 2's configuration with numeric window bounds, since the
locked bench prints only the five-frame window. ``lowpower/clock_walk.tcl`` walks ``clk_core``
from its port on ECO 2's database and reads the clock slew at the typical corner on the whole
run's SPEF; ``lowpower/breakdown.py`` joins the instance powers (``power/instances.tsv``) to the
walk and to the units of ``flow/units.tcl``. Typical corner, mode ``func``, bench ``test=workload``.

=========== ======================== ===================================================
Window      ns                       Stretch
=========== ======================== ===================================================
whole       1,992,274 to 3,242,240   the locked window, five frame periods
busy        1,992,274 to 2,029,790   the first frame's header to the end of its passes
                                     (4,149 cycles)
idle        2,032,274 to 2,242,000   from 4,425 cycles after that header to just before
                                     the next one (23,194 cycles)
=========== ======================== ===================================================

The whole window reads 23.258 mW, equal to ECO 2's record run (23.26 mW). Run again from empty
folders at c177019 (``make -j3 lp-breakdown``, 579 s), it wrote the same breakdown.txt.

Groups
======

Sign-off's figures, with the sum of the instances classed by the walk in parentheses (clock: the
cells on the clock network, buffers and gates; sequential: flip-flops)::

    window ns      total   clock           sequential      combinational   macro
    whole  1249966 23.258  8.747 (8.747)   10.419 (10.453) 2.780 (2.745)   1.312 (1.312)
    busy   37516   117.245 15.522 (15.522) 39.780 (40.007) 18.830 (18.603) 43.114 (43.114)
    idle   209726  12.812  7.551 (7.551)   5.242 (5.242)   0.011 (0.011)   0.008 (0.008)

The engine is busy 15% of a frame at 117 mW and idle 85% at 12.8 mW. The idle floor is the
clock network above the leaf gates and the flip-flops on the free clock, and the idle stretches
alone make up 10.9 mW of the 23.26 mW average.

Units
=====

Total in each window; buffers and inverters of the clock tree are one row, the clock gates go
with their units (abridged; the memory wrappers are 0.23 to 0.24 mW each over the whole window)::

    unit        clock sequential combinational macro whole busy   idle
    clock tree  8.029 0.000      0.000         0.000 8.029 14.209 6.937
    gen_lane[*] 0.529 5.167      2.272         0.000 7.969 43.726 1.607
    u_hist      0.008 1.698      0.061         0.000 1.768 2.468  1.690
    u_ing       0.000 1.004      0.001         0.000 1.004 1.099  1.072
    spares      0.000 0.885      0.000         0.000 0.885 0.918  0.880
    u_orf       0.105 0.546      0.224         0.000 0.876 4.896  0.152
    u_tapwrite  0.034 0.209      0.092         0.000 0.336 2.060  0.027
    u_egr       0.007 0.184      0.030         0.000 0.221 0.413  0.222
    u_rsw       0.010 0.133      0.004         0.000 0.146 0.239  0.130

Clock network
=============

=================================== ======= ======== ======== ========
Part (mW)                           Cells   Whole    Busy     Idle
=================================== ======= ======== ======== ========
Tree above the leaf gates           459     6.935    6.935    6.935
Leaf gates (``sg13g2_slgcp_1``)     371     0.719    1.313    0.614
Tree below the leaf gates           2,844   1.093    7.274    0.002
Flip-flops on the free clock        913     4.299    5.042    4.350
Spare flip-flops (free clock)       185     0.885    0.918    0.879
Gated flip-flops                    16,645  5.235    33.819   0.012
=================================== ======= ======== ======== ========

The tree above the leaf gates toggles in every cycle. Its 459 buffers include the memories'
branch (23 buffers, 0.551 mW). By level from the port, its power peaks at levels 6 (65 buffers,
1.42 mW) and 9 (111 buffers, 1.22 mW). Of its buffers, 19 (0.200 mW) clock nothing but spare
flip-flops, 90 (1.656 mW) nothing but leaf gates, and 155 (1.45 mW) nothing but free
flip-flops, with or without spares.

Clock slew at the clock pins, typical corner, on the whole run's SPEF::

    pins       count least median most
    flop free  1098  0.023 0.048  0.060
    flop gated 16645 0.025 0.045  0.066
    gate free  371   0.018 0.040  0.103
    tree free  459   0.019 0.050  0.129
    tree gated 2844  0.022 0.045  0.193

Every sink sees an edge under 70 ps, so a slew limit would not make edges sharper: the tree is
built to the libraries' aim of 84 ps at the slow corner (``LPN-0154`` in the tree stage's log).

Flip-flops on the free clock
============================

=========== ========== ======== ============
Unit        Flip-flops mW       fJ a cycle
=========== ========== ======== ============
u_hist      352        1.693    43.5
gen_lane    240        1.176    44.3
u_ing       225        1.004    40.3
spares      185        0.885    43.3
u_egr       45         0.183    36.8
u_rsw       25         0.119    42.9
u_orf       12         0.053    40.2
memories    12         0.062    about 46
u_sync      2          0.010    43.6
all         1,098      5.184    42.7
=========== ========== ======== ============

A spare flip-flop (D tied, Q open) takes 4.78 uW, so almost all of a free flip-flop's 42.7 fJ a
cycle is its clock pin, not its data. The Liberty's clock-pin tables of ``sg13g2_sdfrbpq_1``
give about 21 fJ a cycle (10.7 fJ rising and 10.4 fJ falling at a 0.1 ns edge) for one input
state; the rest is charged by sign-off's power across the cell's other state-dependent arcs,
which we did not split further.

The sequential group
====================

Counted from the RTL, the gated flip-flops take about 12.7 million clock edges a frame and the
free ones about 30 million. From the gated clocks' toggle rates in the activity of the whole run
the gated flip-flops take 12.61 million rising edges a frame (4,000 frames a second), which at
42.7 fJ an edge is 2.15 mW, and the 1,098 free ones 30.36 million, 5.18 mW. An estimate of 21 fJ
a cycle gives 1.3 and 2.6 mW, which is why the count did not add up to 10.42 mW. The group is:

=========================================== ==========
Part                                        mW
=========================================== ==========
Free flip-flops, clock pins                 5.18
Gated flip-flops, clock edges               2.15
Gated flip-flops, data (D and Q toggling,   3.09
Q wires), almost all in the busy stretch
Total (the walk's flip-flops)               10.42
=========================================== ==========

Leaf gates
==========

Enable duty (GATE pin) over the whole window, by kind (abridged)::

    gates                                      count flip-flops mean duty range
    gen_lane[*].u_lane.gen_slot[*].u_slot_gate 128   6144       0.0058    0.0046-0.0093
    gen_lane[*].u_lane.u_a_gate                16    256        0.0833    0.0741-0.1111
    gen_lane[*].u_lane.u_stage_gate            16    1552       0.0370    0.0370-0.0370
    gen_lane[*].u_lane.u_out_gate              16    768        0.0004    0.0003-0.0006
    u_orf.gen_entry[*].u_entry_gate            32    1024       0.0026    0.0000-0.0046
    u_orf.gen_read[*].u_read_gate              8     256        0.1204    0.1111-0.1481
    u_tap0.u_capture_gate                      1     64         0.0741    0.0741-0.0741
    u_tapwrite.gen_bank[*].u_low_gate          8     256        0.0370    0.0370-0.0370
    u_rsw.u_pair_gate                          1     416        0.0006    0.0006-0.0006

The full table is in build/lp_breakdown/breakdown.txt. No enable is high for more than 15% of
the window.

Buffers off the clock network
=============================

Over the whole window, by the name that the step gave them: repair's ``rebuffer`` cells
(10,831) 0.739 mW, ``fanout`` 0.096 mW, ``hold`` (2,732) 0.044 mW, ``load_slew`` 0.014 mW. Hold
buffers and slew repair are not worth a measure.

The 2.2 mW between two layouts of one RTL
=========================================

Release 1.0's RTL measured 21.05 mW at 7e2067b (runs/route_signoff.rst) and 23.26 mW at 24cba27.
The records in between (runs/signoff.csv at each commit) step up twice, and the layouts of
f645a19 and b8800cc were rebuilt from clean clones (``make final``, 8 threads) and measured by
sign-off's power, which gave the recorded figures again (21.421 and 22.428 mW):

=========== ======== ======= ============ ====================================================
Commit      Power    Clock   Sequential   Change
=========== ======== ======= ============ ====================================================
7e2067b     21.05                         routed sign-off
dbf680c     21.28                         frozen outline
f645a19     21.42    7.80    9.51         memory branch of strong buffers
b8800cc     22.43    8.76    9.55         no rows on the north and south edges, register
                                          file's region at 55% density
24cba27     23.26    8.75    10.42        spare cells (185 flip-flops), port buffers
=========== ======== ======= ============ ====================================================

The walk of each layout gives the cause. At b8800cc the tree above the leaf gates grew from 396
buffers (5.88 mW) to 538 (6.80 mW), the gated tree and the flip-flops stayed within 0.05 mW,
so the new floorplan's placement led the tree builder to 142 more buffers at levels 5 to 11. At
24cba27 the 185 spare flip-flops on the free clock added 0.885 mW, and the tree above the gates
(459 buffers, more of them ``sg13g2_buf_16``) came out at 6.94 mW, the same as before within
0.14 mW. Of the 2.2 mW, 0.9 mW is the tree's size after the floorplan change and 0.9 mW the
spare flip-flops' clock pins; the rest (0.4 mW) came with the frozen outline and the memory
branch.

Measures
========

The estimates take the figures above over the whole window: 4.72 uW a free flip-flop, 1.9 uW a
leaf gate, and the enable duty of each new gate from the bench's workload window (``make
lp-gate-duty``, lowpower/gate_duty.py).

======================================== ============ ======================================
Measure                                  Saving (mW)  Chosen
======================================== ============ ======================================
Leaf gates on the free data registers    3.00         yes: 707 flip-flops, 41 gates
of the ingress, sequencer, egress and
the lanes' control pipelines
Spare flip-flops clocked only in shift   1.09         yes: 0.885 their clock pins, 0.200
                                                      the 19 buffers that clock only them
Tree buffers that clock only the         up to 1.45   not counted: the tree is built again,
flip-flops now gated                                  and its size moved by 0.9 mW with
                                                      placement alone (b8800cc)
Branch gates above the leaf gates        about 5.4    not chosen (below)
A clock slew limit                       none         not chosen: every sink is under 70 ps
Hold and repair buffers                  under 0.1    not chosen
======================================== ============ ======================================

Branch gates could stop the tree above the leaf gates for 85% of a frame: 6.94 mW less the
memory branch, times 0.85. They were not chosen for release 3.0 because the deepest gated
branch already sets the tree's latency (``u_rsw.u_pair_gate``, 1.23 ns below its gate), a branch
gate adds its own delay in front of every leaf gate below it, and the chip balances to the mean
insertion delay within 0.1 ns; the two chosen measures reach the target without that risk.

The estimate for the chosen measures is 23.26 - 3.00 - 1.09 = 19.17 mW, and the configuration's
goal is ``power_mw`` at most 19.2 mW.

Not checked
===========

- The energy that sign-off's power charges a quiet scan flip-flop beyond the clock-pin table of
  one state was not traced arc by arc.
- The layouts of dbf680c and 7e2067b were not rebuilt; their figures are the records'.
- Glitch power is not in any figure (the activity comes from a run without cell delays).
