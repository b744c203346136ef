======================================
Clock tree with an early memory branch
======================================

Run: ``make final`` at commit 4f2b9e6 (RTL of commit 83c84ea), 8 threads. Figures are from
``build/anc_engine/layout/4_cts.log``, ``cts_sram_lead.rpt`` and the project figures of
``make reports`` on the ECO database (``build/anc_engine/reports/func_slow.txt``), slow corner
unless named.

Structure
=========

``flow/cts.tcl`` takes the 12 memory clock pins (``A_CLK``) off ``clk_core`` before the register
tree is built, so that the tree builder neither balances them against the registers nor hangs
them on register branches. The register tree then covers 17,558 sinks (flip-flops and the clock
gates) with buffers of 2 to 16 drive, at most 8 loads on a driver (the library's fanout limit)
and a skew bound of 0.15 ns. Gated branches are balanced against the free ones.

The memories get a branch of their own that starts at a buffer beside the clock port and shares
no cell with the register tree. The tree builder balances the 12 pins among themselves on that
net (``-clk_nets``); a second call with ``-clk_nets`` left the register tree as it was, which a
trial on the placed database showed (109,153 cells before, 18 branch buffers and the root added
after). The script then compares the mean late arrival at the memory pins with the mean at the
736 registers that capture their read data, and puts ``sg13g2_buf_2`` stages ahead of the
branch root while the lead is over the middle of the 0.5 to 0.8 ns window plus 0.05 ns. It
stops with an error if the lead falls outside the window.

Results
=======

The tree builder's summaries (``tools/log_excerpts.rst``, clock tree) give 1.820 to 1.930 ns of
latency and 110 ps of skew for the registers and 0.976 to 1.018 ns and 42 ps for the memory
branch, on placement estimates. The last line of ``cts_sram_lead.rpt``::

    mean lead 0.651 ns over 736 capture registers, 1 delay stages ahead of the branch

=========================================== ================ ===================================
Measure                                     Target           This run
=========================================== ================ ===================================
Register tree buffers, depth                                 3,182, 9 to 12 levels
Memory branch buffers, depth                                 18 plus 1 delay stage, 4 levels
Largest fanout in the tree                  8                8
Memory lead over capture registers, slow    0.5 to 0.8 ns    0.607 to 0.679 ns, mean 0.651 ns
Memory lead, fast corner (final database)                    0.305 ns (no target)
Register insertion delay, final, slow                        1.782 to 2.006 ns
Register skew (arrival spread), final       bounded          0.223 ns slow, 0.115 ns fast
Memory pin skew, final, slow                balanced         0.109 ns
Sign-off ``clocks``                         pass             pass: skew 0.238 ns, port skew
                                                             0.115 ns, clock slew 57 ps
=========================================== ================ ===================================

The lead before the delay stage was over 0.70 ns in this run (the previous RTL gave 0.663 ns
and needed none), so the branch's own latency of about 1.0 ns needs no more than one stage to
land inside the window. The lead at the fast corner is about half that at the slow one, as every
delay is; the window is set for the slow corner, where the memories' input hold reaches 1.1 ns.

After the tree the constraints are read again with ``::clock_tree_built`` set, so that the port
budgets follow the tree's mean arrival. Hold is repaired at both corners with a margin of
0.1 ns; at this stage the slow-corner hold WNS is +0.092 ns and setup +0.976 ns (placement
estimates).

What was not checked
====================

- The constraints set no ``set_max_transition -clock_path``, so the clock slew check of
  ``flow/signoff_reports.tcl`` prints that it was not made. Sign-off's own clock slew at the
  typical corner was 57 ps against its 150 ps bound.
- Arrivals in ``cts_sram_lead.rpt`` are late arrivals on placement estimates; the figures of the
  final database come from this flow's extraction with the platform's one rules model, not from
  sign-off's slow and fast RC corners.
