======================================
Clock tree with an early memory branch
======================================

Runs: ``make final reports`` at commits 4f2b9e6 (outline 1,402.38 um high), a495136 (the frozen
outline, 1,417.50 um), e2c3fec (frozen outline, memory branch balanced pin by pin) and f645a19
(branch of strong buffers, lead set again in the ECO; the signed-off layout), all on the RTL of
commit 83c84ea, 8 threads. Figures are from ``build/anc_engine/layout/4_cts.log``,
``cts_sram_lead.rpt`` and the project figures of ``make reports`` on the ECO database
(``build/anc_engine/reports/func_slow_nominal.txt`` since the corner figures were added), slow corner unless named.

Structure
=========

``flow/cts.tcl`` takes the 12 memory clock pins (``A_CLK``) off ``clk_core`` before the register
tree is built, so that the tree builder neither balances them against the registers nor hangs
them on register branches. The register tree then covers 17,558 sinks (flip-flops and the clock
gates) with buffers of 2 to 16 drive, at most 8 loads on a driver (the library's fanout limit)
and a skew bound of 0.15 ns. Gated branches are balanced against the free ones.

The memories get a branch of their own that starts at a buffer beside the clock port and shares
no cell with the register tree. The tree builder balances the 12 pins on that net
(``-clk_nets``); a second call with ``-clk_nets`` leaves the register tree as it was, which a
trial on the placed database showed (109,153 cells before, 18 branch buffers and the root added
after). By the timer the branch's pins still arrived up to 0.18 ns apart, MODEL's pin, nearest
the port, first. The script therefore puts an ``sg13g2_buf_2`` ahead of each pin that arrives over
0.05 ns before the branch's median, in up to four rounds, and then adds stages ahead of the
branch root while the mean lead over the capture registers is above the middle of the 0.5 to
0.8 ns window plus 0.05 ns. It stops with an error if any memory's lead falls outside the
window. The branch's own cells are kept from timing repair with ``set_dont_touch``.

Since 7b06fcb the branch is built of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone. Built from
the tree builder's full list it came out so slow, once the grid change made the register tree
0.17 ns faster, that the mean lead fell to 0.453 ns with no stage ahead of it, and stages can
only lengthen the branch. Its pins now arrive within 0.022 ns with no balance buffer.

Routed wires lengthen the register tree more than the branch: at cdc2c82 the tree stage left a
mean lead of 0.690 ns, and the routed layout read 0.706 to 0.841 ns (``make reports``), over
the window. Since f645a19 the ECO stage (``flow/eco.tcl``) runs the same lead step on the
extracted wires before it mends hold, adding stages while the mean lead is over 0.70 ns, writes
``eco_sram_lead.rpt``, and stops with an error if a memory is outside the window.

At b8800cc (no edge rows, register file's region at 55% density) the tree builder's own branch
came out with a mean lead of 0.609 ns and no stage was added, at the tree or in the ECO; the
routed leads are 0.537 to 0.730 ns at the slow corner and 0.248 to 0.318 ns at the fast one,
the memory pins within 0.053 ns, the register skew 0.239 ns (``make reports``, in the sign-off
run of ``runs/signoff.rst``).

Two first tries of the balance failed: chasing the latest pin after each round pushed the whole
branch 0.45 ns later (mean lead 0.280 ns, every memory outside the window), and aiming at the
latest pin of the tree as built put buffers on nearly every pin (spread 0.121 ns, leads down to
0.508 ns).

Results
=======

The tree builder's summaries (``tools/log_excerpts.rst``, clock tree) give 1.878 to 1.995 ns of
latency and 117 ps of skew for the registers at e2c3fec, on placement estimates. The last lines
of ``cts_sram_lead.rpt``::

    u_model.u_macro          1.463     0.598
    mean lead 0.635 ns, 0 delay stages ahead of the branch

=========================================== ============= ================ =================== ===================
Measure (routed ECO database)               Target        a495136          e2c3fec             f645a19
=========================================== ============= ================ =================== ===================
Register tree buffers, depth                              3,182, 9 to 12   3,302, 9 to 11      3,292, 10 to 12
Largest fanout in the tree                  8             8                8                   8
Memory pin arrivals, slow                   balanced      1.132 to 1.356   1.261 to 1.374 ns   1.363 to 1.401 ns
Memory lead over own capture registers      0.5 to 0.8 ns about 0.62 to    0.623 to 0.740 ns   0.606 to 0.739 ns
                                                          0.85 ns
Memory lead, fast corner                    (none)                         0.257 to 0.283 ns   0.263 to 0.331 ns
Register insertion delay, slow                            1.873 to 2.101   1.857 to 2.088 ns   1.909 to 2.141 ns
Register skew (arrival spread)              bounded       0.228 ns         0.231 ns slow,      0.232 ns slow,
                                                                           0.110 ns fast       0.122 ns fast
Delay stages ahead of the branch                          0                0                   3 (2 at the tree,
                                                                                               1 in the ECO)
=========================================== ============= ================ =================== ===================

At a495136 MODEL's pin arrived at 1.132 ns against 1.265 to 1.356 ns at the other memories and a
register mean of 1.983 ns, so its lead was about 0.85 ns, over the window; the report then gave
only the mean lead (0.704 ns), and MODEL's figure was read off the pin by hand. The per-memory
lead is now a figure of ``make reports``. Sign-off's ``clocks`` check passed on both layouts
(a495136: skew 0.239 ns, port skew 0.139 ns, clock slew 56 ps at the typical corner).

After the tree the constraints are read again with ``::clock_tree_built`` set, so that the port
budgets follow the tree's mean arrival. Hold is repaired at both corners with a margin of
0.1 ns, for the memories' input hold of up to 1.1 ns at the slow corner.

What was not checked
====================

- The constraints set no ``set_max_transition -clock_path``, so the clock slew check of
  ``flow/signoff_reports.tcl`` prints that it was not made; ``make check-flow-faults`` shows it
  failing on a limit of 20 ps.
- The lead at the fast corner is about 40% of that at the slow one, as every delay shrinks; no
  target is set for it.
- The project figures come from this flow's extraction with the platform's one rules model, not
  from sign-off's slow and fast RC corners.
