===============
anc_engine plan
===============

anc_engine is the filtered-error (adjoint) LMS road-noise cancellation engine of the SoC's audio
subsystem. Once per 4 kHz control frame it takes 16 accelerometer references and 8 error-mic
samples, computes anti-noise for 8 speakers with 128-tap controller FIRs, filters the mic errors
through time-reversed 64-tap secondary-path models, and adapts all 16,384 controller taps. It is
one flat block on IHP SG13G2 with twelve single-port SRAM macros, clocked by ``clk_core`` at
110.592 MHz (2,304 x 48 kHz, period 9.0422 ns).

The port-level behaviour, the packet formats and the arithmetic are in *anc_engine interface*
(doc/interface.rst). This document gives the implementation: units, memories, schedule,
clocking, floorplan and power. Its figures are from the plan unless a run is named.

Targets
=======

================================ ============================================================
Item                             Target
================================ ============================================================
Clock                            clk_core 110.592 MHz; setup at slow (1.08 V, 125 C) with 5%
                                 OCV and 0.27 ns uncertainty; hold at slow and fast, 50 ps
Scan shift                       20 MHz, mode ``shift``; full scan, 16 chains
Ingress (north edge)             input delay 3.6 ns, s_axis_tready output delay 3.6 ns
Egress (south edge)              output delay 4.1 ns, m_axis_tready input delay 4.1 ns
Outline                          about 3:1, long edges north and south, at most 7 mm2 with
                                 macros; starting utilization 62%
Layers                           signals Metal1 to Metal5; grid Metal5 and TopMetal1;
                                 TopMetal2 is the chip's
Static IR drop                   at most 3% per rail
Anti-noise latency               at most 16,384 / LANES + 40 cycles (1,064 at 16 lanes)
Frame time                       under 5,000 of the 27,648 cycles of a frame at 16 lanes
================================ ============================================================

Units
=====

================= ====== ====================================================================
Unit              Prefix Function
================= ====== ====================================================================
Stream ingress    ing\_  input register, header decode, packet state, registers CTRL, MU,
and decode               LAMBDA, status counters, ``s_axis_tready``
History and       hist\_ frame index, REFH (mod 256 per reference) and MICH (mod 64 per mic)
address                  slots, tap and model addresses, the pass sequencer (FIR, adjoint,
generation               update, clear, load, readback)
Operand register  orf\_  32 x 32-bit flip-flops, 8 read and 4 write ports, write in cycle t
file                     read in cycle t + 1, read data registered
MAC lanes         lane\_ per lane: 16 x 24 multiplier (operand and product registers), eight
                         48-bit accumulator slots, update datapath (shifts, 35-bit sum, sat32)
Rounding and      rsw\_  cross-lane reduction (52 bits), round, sat16, tap write data
writeback
Egress            egr\_  anti-noise buffer, reply buffer, arbitration, output registers
Memory wrappers   mem\_  one per macro kind; DOUT capture registers at the macro pins
Clock, reset and  cg\_,  clock gates (sg13g2_slgcp_1), two-stage reset synchronizer
test wrappers     sync\_
================= ====== ====================================================================

The sizing parameter ``LANES`` is 16 (planned) or 8; the RTL supports both. The choice between
them and the cell count of each unit are given in `Size`_.

Memories
========

========= ================================= ===== ==================================== ========================
Macro     Kit cell                          Count Word                                 Address
========= ================================= ===== ==================================== ========================
TAP0..7   RM_IHPSG13_1P_1024x64_c2_bm_bist  8     {w[s][2b+1][k], w[s][2b][k]}, bank b k x 8 + s
MODEL     RM_IHPSG13_1P_1024x64_c2_bm_bist  1     {S[s][4g+3][j] .. S[s][4g][j]}       s x 128 + g x 64 + j
REFH0, 1  RM_IHPSG13_1P_512x64_c2_bm_bist   2     {x[8h+4q+3][t] .. x[8h+4q][t]}       (t mod 256) x 2 + q
MICH      RM_IHPSG13_1P_256x32_c2_bm_bist   1     {e[2p+1][t], e[2p][t]}               (t mod 64) x 4 + p
========= ================================= ===== ==================================== ========================

The macros measure 784.48 x 336.46 um (1024x64), 784.48 x 191.34 um (512x64) and
416.64 x 118.78 um (256x32), from their LEF; 2.85 mm2 in all. Their read access at the slow
corner is 7.3 to 7.5 ns (1024x64), 6.4 to 6.6 ns (512x64) and 5.1 to 5.3 ns (256x32), and input
hold times reach 1.1 ns. Every A_DOUT bit is therefore captured in a flip-flop at its pin with no
logic between, and every address, control and data input comes straight from a flip-flop. BIST
inputs are tied inactive, A_BM to all ones and A_DLY to 1.

REFH holds frames n to n - 191 in its 256 slots, since the update pairs f[n] with x[n - 64 - k]
for k up to 127. MICH holds exactly the 64 frames n - 63 to n that the adjoint filter reads.

Frame schedule
==============

Each frame has 27,648 cycles. A FRAME packet is a header, 8 reference beats and 4 mic beats.
The engine takes a header only while idle, so a frame's passes never overlap another packet's
memory accesses.

=========================== ========= ========= =============================================
Pass                        16 lanes  8 lanes   Bound by
=========================== ========= ========= =============================================
FIR (16,384 MACs)           1,024     2,048     lanes
Reduction and anti-noise    about 15  about 15  pipeline
Adjoint filter (4,096 MACs) 1,024     1,024     MODEL: 4 taps a cycle, lanes 0 to 3
Update (16,384 taps)        2,048     4,096     single-port tap banks: read and write cycles
Total                       about     about
                            4,150     7,250
=========================== ========= ========= =============================================

The FIR starts when the 8th reference beat is accepted (the commit). It runs k outer and
speaker s inner, so every tap bank reads its addresses 0 to 1,023 in order and each
accumulator slot meets the adder once in 8 cycles. At 8 lanes the loops run k, reference
parity, speaker. Window k of the references is read from the register file while window k + 1
is written from REFH through the four write ports. Window 0 (x[n]) is written into the register
file by the ingress as the beats arrive.

The adjoint filter runs on lanes 0 to 3 after the FIR's reduction has read the accumulator
slots and once the frame's mic beats are in. It runs lag j outer, mic group g, speaker s inner;
lane i multiplies e[4g+i][n-63+j] by S[s][4g+i][j] with the model tap in the upper 16 bits of the
24-bit operand, so that the same rounding at bit 23 as the FIR's rounds the 16 x 16 sum at bit
15. The reduction over lanes 0 to 3 gives f[0..7], written into four register-file entries.

The update walks the tap words in address order, two cycles a word at 16 lanes: a read cycle
and a write cycle alternate, so no bank is read and written in one cycle, and the write-back of
word i comes a fixed number of words after its read. Lane 2b updates the low tap of bank b's
word and lane 2b+1 the high one; at 8 lanes one lane updates both halves in four cycles.

Latency budget
--------------

From the 8th reference beat to the last anti-noise beat, with ``m_axis_tready`` high. C is the
cycle whose rising edge accepts the 8th reference beat; the figures are those of the RTL at
commit 449066c, read from the bench's workload run and the sequencer's schedule.

==================================================== ========== ===========
Step                                                 Cycles     Ends in
==================================================== ========== ===========
Commit decoded, request registered in the sequencer  2          C + 2
First tap read, capture, operand alignment           5          C + 7
FIR: 1,024 accumulates, one a cycle                  1,024      C + 1,031
Read of the last slot, reduction, round, saturate    6          C + 1,037
Egress header and 4 data beats                       6          C + 1,043
A 3-beat reply already started                       3          C + 1,046
Bound (16,384 / 16 + 40)                                        C + 1,064
==================================================== ========== ===========

The bench measures 1,043 cycles without a reply in progress. The 18 cycles that remain are
for pipeline stages that closure may add on long wires; a second multiplier stage, for
example, costs one.

Operand register file
=====================

The register file holds the reference windows (entries 0 to 15, two windows of 8), the mic
error pairs of the adjoint filter (16 to 19) and the filtered errors (20 to 23). Read port b
feeds the two lanes of slice b. Every entry is written through its own clock gate, so a storage
flip-flop has no hold multiplexer and its Q drives exactly its 8 read multiplexers; the scan
chain takes the storage flip-flop's Q_N (sg13g2_sdfrbp_1), so no storage net exceeds the kit's
fanout limit of 8. Buffers that repair and the clock tree add on its nets join its placement
group before each legalization. Its area and worst read-port slack are reported at every
sign-off by a project script.

Every port takes its entry, as a 5-bit number, in the cycle before its access, and registers it
inside the register file as a 32-bit one-hot select: 8 x 32 read-select and 4 x 32 write-select
flip-flops, placed in its region. The decode of the entry number has the whole cycle in which it
crosses from the sequencer or the write stage; the access cycle starts at the select registers.

- Write. The write stage chooses each port's entry and data (port 0 from the ingress, REFH0,
  MICH or the filtered errors) in cycle t - 1, and the register file registers the one-hot
  select and the 32-bit data of each port at its end. Where two ports name one entry, the
  higher-numbered port's select bit of that entry is cleared before the register, so the
  lowest-numbered port's data are stored. In cycle t the entry's clock-gate enable is the OR of
  its four select bits and its data are an AND-OR of the four ports' data on them; the entry is
  loaded at the end of t. A port's select register loads with each write and in the cycle
  after, which clears it.
- Read. The sequencer gives each read port's entry in cycle t, one count ahead of the read in
  its decode. In cycle t + 1 an AND-OR of the 32 entries on the registered select is registered
  in the port's read register at its end, and the lanes see the word in cycle t + 2.

A write in cycle t is therefore read in cycle t + 1 by a read whose entry is given in cycle t:
the distance from write to read is one cycle.

Clocking, reset and test
========================

One clock, ``clk_core``, and one tree. The SRAM clock pins form their own branch, balanced
among themselves and arriving 0.5 to 0.8 ns before the capture registers at their outputs; this
buys setup on the read paths and hold at the macro inputs. Registers elsewhere are balanced by
the tree builder with bounded skew. Delay stages ahead of the memories' branch set the lead,
first at the tree on placement estimates, then again in the ECO on the extracted wires, which
lengthen the register tree more than the branch; the ECO stops if a memory is outside the
window (``runs/clock_tree.rst``).

Clock gates (sg13g2_slgcp_1 behind ``cg_gate``, test enable from ``scan_en``) sit on each
accumulator slot, each register-file entry, each memory wrapper's capture register and each
lane's operand pipeline. At 16 lanes the engine is idle for about 85% of every frame.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer; with
``test_mode`` high the synchronizer is bypassed. Every flip-flop becomes a scan flip-flop after
the floorplan and the chains are stitched by location after global placement: 16 chains, inputs
on the north edge and outputs on the south edge.

Constraints are per mode: ``func`` (``scan_en`` = 0, ``test_mode`` = 0, 9.0422 ns) and
``shift`` (``scan_en`` = 1, ``test_mode`` = 1, 50 ns), in constraints/func.sdc and
constraints/shift.sdc. Port budgets count from the mean clock arrival at the registers. Every
switching port has a buffer beside its pin. An input whose first loads the placement repair had
already buffered far from the pin gets one too, when those loads lie over 200 um away, so that
the chip's timing model sees the pin and not a long port net (runs/views.rst, Port buffers).

Floorplan
=========

The outline is fixed at RTL freeze from the measured starting utilization: the standard-cell
area of the scan-inserted netlist at global placement over the placeable area (the rows: core
less the macros, their 40 um pin-edge halos and the 10 um gaps between strip macros), set to
62%. On the frozen RTL (commit 83c84ea) the scan-inserted netlist holds 1,834,275 um2 of cells.
A height of 1,413.72 um gives 2,951,140 um2 of rows (62.2%) and 1,417.50 um gives 2,966,477 um2
(61.8%); rows come in steps of 3.78 um, so no height gives 62.0%, and the lower figure leaves
more room for the tree and repair. The frozen outline is therefore:

======================== ===========================
Die                      4,520.16 x 1,417.50 um
Die area                 6.41 mm2 (at most 7 mm2)
Aspect ratio             3.19:1, long edges north and south
Placeable area (rows)    2,966,477 um2
Cell area (scan netlist) 1,834,275 um2
Starting utilization     61.8%
======================== ===========================

These figures are from ``make final`` at the commit that froze the outline (global placement
log, ``utilization:`` line). Since commit b8800cc the rows on the north and south edges (in the
pin channel and the south gap) are taken out, so that no rail, NWell or stacked via reaches
outside the die: the placeable area is 2,964,575 um2 and the starting utilization 61.9% (same
log line, ``make final`` at b8800cc). The die is unchanged.

::

   north edge: ingress pins, clk_core, rst_n, scan_in (channel between MODEL and TAP2)
   +------+------+------+-------+--ch--+------+------+------+
   |      | TAP0 | TAP1 | MODEL |      | TAP2 | TAP3 |      |  pins face south
   | REFH |------+------+-------+------+------+------| REFH |
   |  0   |  slice 0  slice 1      slice 2  slice 3  |  1   |  north lanes
   | pins |        hub: ORF, ing, hist, rsw, egr      | pins |
   |  E   |  slice 4  slice 5      slice 6  slice 7  |  W   |  south lanes
   |      |------+------+----+-----+------+------|      |
   |      | TAP4 | TAP5 |MICH| gap | TAP6 | TAP7 |      |  pins face north
   +------+------+------+----+-----+------+------+------+
   south edge: egress pins, scan_out (gap beside MICH)

Tap bank b, its two lanes and read port b form slice b. The macros face their pin edge
(Metal2) to the band. REFH0 and REFH1 stand at the west and east ends, turned so their pins face
the band, because a sixth 784 um macro in a strip would stretch the outline past 3.4:1. Turned,
their Metal4 supply bars run east-west, parallel to the Metal5 straps, so TopMetal1 straps cross
each of them with stacked vias. They are read two cycles in eight, ahead of need, so their
2 mm to the register file costs one pipeline stage and no latency. The register file is one
placed region at the middle of the band, 844 x 532 um, sized for 55% of its area in cells (scan
flip-flops counted): its read and write nets fill the horizontal tracks inside it, and at 60% the
global route overflowed there (``runs/grt_congestion.rst``). Pin-edge halos are 40 um, and soft placement blockages
fill the channels between macros.

Spare cells
===========

The layout carries spare cells so that a later fix can be made in metal alone. A group holds two
NAND2, two NOR2, two inverters, a MUX2, a buffer (sg13g2_buf_2) and one scan flip-flop
(sg13g2_sdfrbpq_1), with two tie-low cells and one tie-high cell for its inputs, 152 um2 in all.
The groups together take 1.5% of the standard-cell area at global placement, rounded to whole
groups (``SPARE_SHARE`` in flow/config.mk), the middle of the 1 to 2% usual for spare cells, which
costs about one point of utilization.

``flow/spare_cells.tcl`` places them right after global placement, before the chains are
stitched, on two square grids. The first covers the die, the second the window over the register
file's region and the middle 80% of the control units' registers (``u_ing``, ``u_hist``,
``u_egr``), offset from the first by half a pitch, so the groups stand twice as dense there. The
pitch is the largest whole micron that gives the wanted count; a site counts only where one row
holds the whole group, so no group lands in a halo, a keep-out or a macro. No group stands
inside the register file's region, which is held at 55% cell density for routing: with groups
inside it the global route overflowed there again (runs/spare_cells.rst). The groups around it
serve its logic. Legalization then settles them into their rows.

- Gate inputs are tied low and gate outputs are left open. The gates are dont-touch, so that
  timing repair neither sizes nor removes them, and the tie-off stage takes a spare buffer or
  inverter as a load and not as part of a constant tree.
- The flip-flop has D tied low and RESET_B tied high, is clocked by ``clk_core`` through the
  register tree and is stitched into the scan chains like every other flip-flop. A flip-flop
  taken by a change is then already on a chain, and the chain checks need no list of
  exceptions. In functional mode its Q reaches only the next scan input, so it changes no
  output, and the equivalence checks pass with it (sign-off ``equiv`` and ``make equiv``).
- The starting utilization keeps its definition (the scan-inserted netlist at global placement)
  and so leaves the spare cells out. They add 28,196 um2, 0.95 points of the rows, and are
  counted in the placed utilization that ``make check-floorplan`` reports (66.1% at commit
  24cba27).

On the layout of commit 24cba27 (``make final``, global-placement log and ``make
check-floorplan``) the result is:

================================ ==========================================
Groups                           185 (185 wanted)
Pitch                            132 um, 66 um apart in the window
Window                           (1,433, 207) to (3,060, 1,013) um, less
                                 the register file's region
Cells                            2,220: 370 each of NAND2, NOR2, inverter
                                 and tie-low; 185 each of MUX2, buffer,
                                 flip-flop and tie-high
Area                             28,196 um2, 1.46% of the other cells
================================ ==========================================

Power
=====

Metal1 rails; Metal5 horizontal straps over the band and over every macro, joining the macros'
Metal4 VDD!, VDDARRAY! and VSS!; TopMetal1 vertical straps, which are the block's supply pins.
TopMetal2 is left to the chip, which feeds the TopMetal1 straps from its TopMetal2 straps. The
static IR drop is held to 3% per rail with the feed points stated in the integration notes.

The sizes of the grid follow from routing (``runs/grt_congestion.rst``, section Frozen outline):

- TopMetal1 straps are 4 um wide, 86.4 um apart per net, VDD centred at 32.4 um + k x 86.4 um
  from the west edge and VSS 43.2 um east of each. 43.2 um is six of the global router's 7.2 um
  routing cells, so every strap column lies in the middle of a cell; at 45 um every fourth
  column ran along a cell edge and took horizontal capacity from two cells.
- Each Metal1 rail joins every TopMetal1 strap of its net through a stack of two cut columns,
  0.7 um wide on Metal2 to Metal5. Stacks as wide as the strap blocked 9 of 15 vertical tracks
  of a routing cell at every rail and made each strap column a vertical bottleneck.
- Metal5 straps are 2 um wide every 52.92 um (14 rails), midway between two rails.

No signal pin lies within 1 um of a TopMetal1 strap's column: the floorplan excludes those
stretches of the north and south edges, where the stacks from the edge rails reach Metal2 to
Metal5, and ``make check-floorplan`` checks it.

RTL freeze
==========

The RTL is frozen at commit 83c84ea. A later RTL change needs a reason from a sign-off report, a
review or a failing test, named in its commit message, and the same review as the plan.

ECO 1
=====

Release 1.0 (commit 5f92e66) is signed off, so later changes are made as after tape-out: the
base layers stay those of release 1.0 and the function changes through the spare cells and the
metal and via layers only.

ECO 1 answers a change request. A committed FRAME whose mic beats are missing, the case that
MIC_ERRORS counts, also clears CTRL.adapt_en in the same cycle, so that a microphone fault stops
adaptation until the host writes CTRL again. CTRL.leak_en, MU, LAMBDA, the counters and the
handling of the faulty frame are unchanged, and the clear wins over a register write in the
same cycle (such a write cannot occur, since REG_WRITE is decoded only between packets). The
RTL change is in ``ing_stream`` alone (eco/eco1/rtl.patch), and synthesis of the patched RTL
changes only the next state of ``ctrl[0]``, to NOR2(complement of the old next state,
count_mic_error).

The release's sources stay as they are, so that make rebuilds its database unchanged, and ECO 1
lives in eco/eco1/:

- Patches of the RTL, the model, the testbench, the interface document and the shift-mode
  constraints, which ``make eco1-src`` applies to a copy in build/eco1/src.
- ``make eco1-layout`` rebuilds release 1.0 in this tree, holds its DEF to the digest in
  runs/release_1_0_def.sha256, connects one spare NOR2 (eco/eco1/functional.tcl), routes the
  patch's five nets in a scratch session in which every other net is held as fixed special
  wiring (eco/eco1/route.tcl), and splices that wiring into the patched DEF
  (eco/eco1/splice_def.py).
- signoff/anc_engine_eco1.toml signs it off against the patched RTL, with a ``[frozen]`` table
  on the release's DEF and goals of no cell added, removed, resized or moved and five nets
  rerouted.

The patch's nets had their wires on Metal1 to Metal3 before the change, so these layers and Via1
and Via2 change whatever route is chosen. The new wiring is held to the same layers, and Via3 to
TopMetal1 stay as in release 1.0.

ECO 2
=====

Release 1.1 (commit 352cb27) carries a fault found at release 1.0. A register READBACK (space 0
or 3) is accepted in t0 and decoded in t1, where ``reply_request`` is high while ``reply_empty``
is still 1, so ``readback_ok`` lets ``s_axis_tready`` rise in t2, the cycle in which the reply
only enters the buffer. A second READBACK offered in t1 or t2 is then taken in t2, and its decode
overwrites the held reply header and word (bench test ``readback_pair``). A memory READBACK has
no such window, since ``starts_work`` and the history unit's busy keep the header closed until
its word is captured.

ECO 2 closes the window, again as after tape-out: the base layers stay those of release 1.0
and the function changes through the spare cells and the metal and via layers only. The reply
buffer counts as busy in the cycle of ``reply_request``, so ``readback_ok`` takes
``reply_empty & ~reply_request`` (eco/eco2/rtl.patch, in ``ing_stream`` alone). This is
combinational and adds no state. A spare flip-flop would not serve, because its RESET_B is on its
group's tie-high net: it would start unknown after power-up, and a reset inside the window could
leave it set and hold every later header.

Since ``s_axis_tready`` comes from a flip-flop, the decode cycle t1 now behaves as a full reply
buffer already did. A header of another type offered in t1 is taken in t2, as before, and one
first offered in t2 is taken in t3, one cycle later than in release 1.1 (*anc_engine interface*,
READBACK headers, as patched by ECO 2).

In the netlists ``readback_ok`` is an O21AI whose OR inputs are the two reply-state bits, so the
change is one more input to that OR: ``reply_state[1] | reply_request``. One spare MUX2 makes it,
with the state bit on A0 and ``reply_request`` on A1 and S. ECO 2 lives in eco/eco2/ as ECO 1
does, with its patches applied after ECO 1's to a copy of ECO 1's patched sources:

- ``make eco2-layout`` rebuilds release 1.0 and holds its DEF to runs/release_1_0_def.sha256,
  rebuilds ECO 1 and holds its DEF to runs/release_1_1_def.sha256, and then works on ECO 1's
  database by explicit path. eco/eco2/functional.tcl connects the spare. eco/eco2/prune_def.py
  removes the stubs of the pins that nets lose and finds, on each net that gains pins, the
  nearest Metal2 or Metal3 segment. eco/eco2/route.tcl routes the new net whole and each gained
  pin as a branch to that segment, with every other shape held, and eco/eco2/splice_def.py adds
  the result to the DEF.
- signoff/anc_engine_eco2.toml signs it off against the patched RTL, with a ``[frozen]`` table
  on the release 1.1 DEF and goals of no cell added, removed, resized or moved and four nets
  rerouted.

Unlike ECO 1, two of the nets that the patch joins run from the egress to the ingress, and
``reply_request`` uses Metal4 and Metal5 on the way. Routing them anew would change those
layers, so a net that only gains or loses pins keeps its wiring. Only the stubs of lost pins
(on Metal1 to Metal3) and the branches to gained pins (on Metal2 and Metal3, with Metal1 pin
access) change, and release 1.2 changes no mask that release 1.1 did not already change.

Size
====

The first synthesis decided ``LANES``: 16 or 8, whichever lands nearer 105,000 placed cells.
The first count, on the RTL of commit 1421b15, gave 91,440 cells at 16 lanes; the routed layout
of that size held about 112,000 cells (fill excluded) once scan, the clock tree, port buffers and
repair were added, against about 70,000 at 8 lanes by the same ratio. ``LANES`` is therefore 16.

The counts on the frozen RTL (runs/synth_counts.txt; synthesis at the slow corner, cells of
unnamed logic counted with the register or macro that they feed) against the plan's estimates:

===================================== ========== =============== ==============
Unit                                  Estimate   16 lanes        8 lanes
===================================== ========== =============== ==============
MAC lanes (gen_lane)                  67,200     64,794 (4,050   32,601
                                                 a lane)
Operand register file (u_orf)         14,000     13,807          13,676
Rounding, saturation, writeback       3,000      7,198           4,910
(u_rsw, u_tapwrite)
History and sequencer (u_hist)        4,000      2,370           2,409
Stream ingress (u_ing)                3,000      854             869
Egress (u_egr)                        1,500      1,387           1,375
Memory wrappers (12)                  3,000      838             838
Clock, reset, top                     500        19              19
Total                                 96,200     91,237          56,667
===================================== ========== =============== ==============

The reduction is larger than planned because it is 52 bits wide and pipelined in a tree, and
the tap write data of the update have their own registers; the ingress and sequencer are
smaller, since the decode is simple. The register file includes its registered one-hot read and
write selects (516 flip-flops). Clock gates: 371 at 16 lanes.

Speed grade (122.88 MHz)
========================

Release 2.0 runs release 1.2's function at ``clk_core`` = 122.88 MHz (2,560 x 48 kHz, period
8.1380 ns), laid out anew in release 1.2's outline and pins (grade122/,
signoff/anc_engine_122m.toml). The budgets below were derived before the first layout, from the
Liberty views and release 1.2's records. "Retime" is release 1.2's routed layout timed at 8.138
ns with the grade's constraints, slow corner, mode func (runs/grade122_retime.rst, with its
classes of failing paths); "1.2" is ECO 2's record run (runs/eco2.rst, runs/signoff.csv rows
``anc_engine_eco2``). Both have the same clock latencies, so a path's slack at 8.138 ns is its
slack at 9.0422 ns less 0.9042 ns, save the scan ports and ``rst_n``, whose budgets scale with
the period.

Memory reads and the clock lead
-------------------------------

The lead is the mean late clock arrival of a memory's capture flip-flops less that of its clock
pin, as the flow measures it. A read has no logic to size: each ``A_DOUT`` bit goes to its
capture flip-flop, through the one ``sg13g2_buf_1`` that repair puts there for the macros' zero
``max_capacitance`` (720 of the 736 bits in release 1.2). The lead alone pays for it::

    least lead = 1.05 x access + after the pin + setup + uncertainty + clock derate - T
               = 1.05 x access + 0.11 + 0.32 + 0.27 + 0.21 - 8.138 ns

Access: ``A_DOUT`` from ``A_CLK`` at the slow corner in each macro's Liberty
(``$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib``,
the same for 512x64, and
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib``). The
late derate of 1.05 applies to the macro arc as to every cell: in the retime ``u_tap5``'s arc
takes 7.700 ns where the table gives 7.334 ns at its 0.085 ns clock slew and 9.2 fF. After the
pin: the buffer with the flip-flop beside it, 0.11 ns. Setup: ``sg13g2_sdfrbpq_1`` at D slews
under 0.1 ns, 0.30 to 0.34 ns in
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``.
Uncertainty 0.27 ns. Clock derate: the capture flip-flops' early arrival lies 0.20 to 0.23 ns
below their mean late arrival in the retime (5% of each of two clock paths of about 1.3 and 1.9
ns, and their spread).

========================= =============== =========== ============ ========= ================ ================
Macro                     Access, Liberty 1.05 x      Least lead   Least     Retime: lead     Retime: least
                          rise; fall (ns) access,     at 8.138 ns  lead at   (ns)             lead, lead less
                                          retime (ns) (ns)         1.2 (ns)                   read slack (ns)
========================= =============== =========== ============ ========= ================ ================
1024x64 (TAP0..7, MODEL)  7.27-7.58;      7.68-7.72   0.49 (0.73   -0.41     0.626-0.717      0.467-0.728
                          7.16-7.44                   at 7.58)
512x64 (REFH0, 1)         6.42-6.73;      6.77-6.82   -0.41        -1.31     0.630-0.667      -0.400, -0.114
                          6.31-6.59
256x32 (MICH)             5.13-5.44;      5.44-5.50   -1.73        -2.63     0.631            -1.377
                          5.02-5.30
========================= =============== =========== ============ ========= ================ ================

The TAP and MODEL reads bound the lower end; the others need no lead. In the retime they read
-0.062 ns (TAP5) and -0.011 ns (MODEL), where the buffer at the pin drives 41 fF of wire to a
flip-flop away from it (0.28 ns, setup 0.39 ns at 0.27 ns slew): each capture flip-flop must
stand beside its pin's buffer.

The memory inputs lose the memory clock's advance over the flip-flops that launch them
(``u_hist``, ``u_tapwrite``, at the tree's mean arrival), which is the lead while the capture
flip-flops sit at the mean, as in release 1.2. Their budget, from the launching clock pin to the
macro pin, is T less that advance, the input's setup, the uncertainty and about 0.13 ns of clock
derate. Setups at
the slow corner in the same Liberty files: ``A_ADDR`` -1.27 to -0.07 ns, ``A_DIN`` and ``A_BM``
-1.10 to -0.31 ns (256x32: -0.96 to -0.22), ``A_MEN`` and ``A_WEN`` up to 0.97 ns, ``A_REN`` up
to 0.65 ns. The longest inputs of the retime are REFH0's address from ``u_hist.refh_addr``, 4.54
ns across 2 mm (+3.247 ns at a lead of 0.630 ns), and the TAP controls, up to 2.26 ns (+4.545 ns
at TAP7). REFH0 therefore bounds the upper end: 0.630 + 3.247 = 3.88 ns, or 3.27 ns with the
Liberty's largest address setup. A lead raised by clocking the capture flip-flops later leaves
the inputs as they are; one raised by an earlier memory branch takes it from them.

================================= ==================== ==================================
Lead (ns)                         Lower end            Upper end
================================= ==================== ==================================
Window at 8.138 ns                0.49 (TAP, MODEL)    3.27 (REFH0's address)
Held by the clock-tree stage      0.80: 0.49 and the   1.10: the window 0.3 ns wide, as
                                  0.3 ns repair        release 1.0's 0.5 to 0.8; REFH0's
                                  margin, which a read inputs keep 2.2 ns
                                  cannot use
Held in releases 1.0 to 1.2       0.5                  0.8
Release 1.2, routed (retime)      0.626 (TAP4)         0.717 (MODEL)
================================= ==================== ==================================

The grade's flow holds 0.80 to 1.20 ns (``SRAM_LEAD_MIN``, ``SRAM_LEAD_MAX`` in
grade122/config.mk), inside these bounds. Release 1.2's branch led by 0.63 to 0.72 ns with no
stage ahead of it, and stages there only lower the lead, so the capture flip-flops are clocked
later instead (``SRAM_CAPTURE_DELAY_BUFFER``), which the memory inputs do not pay for. The
capture flip-flops' own paths have +0.91 ns and more in the retime (TAP3's word into the
egress's reply register; a timing session on the retime's database).

Clock-gate enables
------------------

There are 371 gates (``sg13g2_slgcp_1``, the cell rows of the retime's sta.tsv; ``dont_use`` and
``dont_touch`` in its Liberty, one size). A gate's clock pin lies above the buffers to its
flip-flops, so it sees the clock earlier than the flip-flops that launch its enable, and the
enable has that much less of the period::

    enable budget = T - uncertainty - GATE setup
                    - (launching clock pin, late, less the gate's clock pin, early)

For the worst enable, ``u_tapwrite.gen_bank[0].u_low_gate``: 8.138 - 0.27 - 0.33 - (2.018 -
1.314) + 0.02 (common clock path) = 6.85 ns, where a flip-flop path of the retime has about
7.5 ns (multiplier: 7.49 ns). Figures from a timing session on the retime's database (clock pins
and flip-flops below each gate through its buffers, runs/grade122_retime.rst) and from its
sta.tsv.

================================= ===== ======== ============ ================= =========================
Gates                             Count Leaves   Clock pin    Worst enable,     Decision
                                                 ahead of its retime (1.2) (ns)
                                                 leaves (ns)
================================= ===== ======== ============ ================= =========================
Tap-bank write (``u_tapwrite``)   16    32       0.52-0.56    -0.360 (+0.545)   Placement: gate beside
                                                              bank 0 low;       its leaves, shallow tree;
                                                              next +1.137       repair sizes the chain
Accumulator slots                 128   48       0.52-0.62    +5.242 (+6.147)   Placement
Register-file entries             32    32       0.62-0.95    +4.261 (+5.165)   Placement
Register-file ports               24    32       0.56-0.89    +2.404 (+3.309)   Placement
Memory capture registers          12    32, 64   0.56-0.72    +5.733 (+6.637)   Placement; delay stages
                                                                                for the lead (above)
Lane operand pipeline             64    16-43    0.37-0.67    +1.664 (+2.569)   Placement; RTL if it
                                                              from ``u_hist``   fails: the enable one
                                                              over 2 mm         cycle earlier, from a
                                                                                register a slice
Lane product, slot read, update   80    32-97    0.52-0.68    +6.089 (+6.993)   Placement
``u_rsw``, ``u_hist``, ``u_egr``  15    15-416   0.46-1.24    +1.302 (+1.793)   Placement
                                                              from a port
================================= ===== ======== ============ ================= =========================

Only the low gate of tap bank 0 fails in the retime, on a chain of x1 gates with 0.8 to 1.6 ns
stages driving 70 to 205 fF (``u_hist.req_load``, then NAND2, NOR2, NAND2 and three inverters,
OR3). Repair at 8.138 ns is expected to size that chain. If the first placed run still misses
there, the RTL gives the bank's enable a register of its own, decoded one cycle earlier from the
ingress's load write (as ``tapwrite_lane_low`` and ``tapwrite_zero`` already have one a bank),
which adds no cycle.

Ports
-----

Budgets inside the block count from the mean clock arrival at the registers (constraints/func.sdc):
the period less the external delay and the 0.27 ns uncertainty.

=============================== ============ ============= ================================ ===========
Ports                           Outside (ns) Inside at     Worst, retime (ns)               1.2 (ns)
                                             8.138 (ns)
=============================== ============ ============= ================================ ===========
Ingress inputs                  3.6          4.27          +1.341, ``s_axis_tvalid`` to     +2.245
                                                           ``u_ing.s_axis_tready``
``s_axis_tready`` output        3.6          4.27          +3.080                           +3.985
Egress outputs                  4.1          3.77          +2.847, ``m_axis_tdata[24]``     +3.751
``m_axis_tready`` input         4.1          3.77          +0.758, to                       +1.662
                                                           ``u_egr.m_axis_tdata[18]``
``scan_in`` (func)              2.44 (30%)   5.43          +1.416                           +2.049
``scan_out`` (func)             2.44 (30%)   5.43          +1.918                           +2.551
``rst_n``                       max delay    4.07          +1.341                           +1.793
                                T/2
=============================== ============ ============= ================================ ===========

Frame time
----------

The locked bench fails a header held more than 4,200 cycles after a FRAME with adaptation at 16
lanes (``header_hold_bound`` in the grade's tb/anc_engine_tb.sv), so a frame may take 4,199
cycles, not the 4,999 of the limits: 50 cycles over release 1.2's 4,149 (runs/signoff.csv,
``bench_frame_cycles``). In the sequencer (build/anc_engine_122m/src/rtl/hist_sequencer.sv) the
FIR lasts ``FIR_LEN`` = 1,024 + 11 counts (its anti-noise in the egress buffer at the last), the
adjoint filter ``ADJ_LEN`` = 1,040 (its filtered errors written before the update's first
register-file write on port 0) and the update ``UPD_LEN`` = 2,064 (the last tap write); every
step in them is a fixed count after the memory read. The update reads a tap bank in even counts
and writes it back in odd ones, so its write-back moves by whole pairs of cycles.

==================================== ======= ======= ========== ====== =======
Added stage                          FIR_LEN ADJ_LEN UPD_LEN    Frame  Latency
==================================== ======= ======= ========== ====== =======
Tap or MODEL read (1024x64 wrapper)  +1      +1      +1, +2 at  3 (4)  +1
                                                     an odd
                                                     count
Register-file read                   +1      +1      +1 (+2)    3 (4)  +1
Multiplier (second product stage)    +1      +1      +1 (+2)    3 (4)  +1
Accumulate (two-cycle add)           +1      +1      0          2      +1
Reduction and rounding               +1      +1      0          2      +1
Update datapath, tap write data      0       0       +1 (+2)    1 (2)  0
Egress, before the anti-noise buffer +1      0       0          1      +1
Egress, after the buffer             0       0       0          0      +1
REFH or MICH read                    0       0       0          0      0
Ingress, before the commit           +1      0       0          1      +1
==================================== ======= ======= ========== ====== =======

REFH and MICH words reach the register file one or more cycles before their first read, so a
stage there costs nothing. A stage on the lane path costs about 3 cycles a frame: at most 16 such
stages (48 cycles; 17 would cost 52).

Latency
-------

The bench measures 1,043 cycles from the 8th reference beat to the last anti-noise beat
(runs/signoff.csv, ``bench_latency_cycles``); the limit is 1,064, and 3 are kept for a reply
already started (`Latency budget`_), so at most 18 cycles of new stages on the FIR's way to the
egress (the latency column above). In time:

====================== ============= ==============
                       8.138 ns      9.0422 ns (1.2)
====================== ============= ==============
1,043 cycles, measured 8.488 us      9.431 us
1,064 cycles, limit    8.659 us      9.621 us
18 cycles of stages    0.146 us      0.163 us
====================== ============= ==============

Power, IR drop and area
-----------------------

Release 1.2's figures are from ECO 2's record run (runs/signoff.csv; power split from its
report); at 8.138 ns the dynamic power is scaled by 9.0422 / 8.138 = 1.111 at the same activity a
cycle, and the static drop with it.

======================== =============================== ====================================
Figure                   1.2 at 9.0422 ns                Estimate at 8.138 ns
======================== =============================== ====================================
Power at the workload    23.26 mW (internal 16.37,       25.84 mW
                         switching 6.85, leakage 0.03)
Static drop, VDD / VSS   1.86 mV (0.155%) / 1.43 mV      2.07 mV (0.17%) / 1.59 mV (0.13%),
                         (0.12%)                         limit 3%
Standard cells           2,060,820 um2, 69.5% of the     grows with upsizing; 114,057 placed
                         2,964,575 um2 of rows           cells in 1.2
Placed utilization       66.1% (make check-floorplan,    at most 70% (``PLACED_UTILIZATION_MAX``
                         24cba27, the same cells)        in flow/config.mk): 3.9 points, about
                                                         116,000 um2, for upsizing by synthesis
                                                         and placement repair
======================== =============================== ====================================

The bench's workload still sends a frame every 27,648 cycles, which is 4.44 kHz at 8.138 ns
(225.0 us), not the 4 kHz of the product (30,720 cycles at 122.88 MHz), so 25.84 mW overstates
the power at 4 kHz: there each frame's work costs what it costs in release 1.2, and only the
clock-gated idle cycles, the cheaper ones, grow with the clock; the figure lies between 23.3 and
25.8 mW. In release 1.2 the tree, repair and hold buffers added 3.4 points after placement (66.1%
to 69.5%); repair at 8.138 ns is likely to add more.

First placed run
----------------

The first placed run of the grade (``make grade122-place`` at ca463bb, slow corner, ideal clocks,
``place_units.rpt``) and the placed run of the final settings (fcd5fdb) bear the budgets out:

===================== ============== ============== ==============================================
Class                 First placed   Final settings Reading
===================== ============== ============== ==============================================
TAP and MODEL reads   -0.250 to      -0.249 to      Ideal clocks give no lead: the reads need
                      -0.362 ns      -0.336 ns      0.25 to 0.36 ns of it before extraction,
                                                    inside the 0.49 ns derived above
REFH and MICH reads   +0.600,        +0.601,        No lead needed
                      +2.031 ns      +1.612 ns
Lanes (multiplier)    +0.167 ns      +0.283 ns      Placement meets the multiplier; repair keeps
                                                    its 0.3 ns margin after the tree
Reduction (u_rsw)     +0.230 ns      +0.160 ns      As the lanes
``m_axis_tready``     -0.251 ns      -0.098 ns      The port net reaches the output registers'
to egress                                           enables through repair buffers; repair after
                                                    the tree meets it
Clock-gate enables    no miss        no miss        Tap bank 0's enable chain is sized at
                                                    placement; no RTL change is needed
===================== ============== ============== ==============================================

Two budgets did not hold as planned, and the flow took both in its settings (grade122/config.mk):

- The memories' branch led its capture registers by 0.500 ns at the tree, below the window, and
  delay stages ahead of the branch can only lower the lead. The capture registers' clock gates
  take ``sg13g2_buf_2`` stages instead (``SRAM_CAPTURE_DELAY_BUFFER``), which brought the mean
  lead to 0.995 ns at the tree. Routed and extracted at sign-off's slow corner on max RC, the
  leads are 0.997 to 1.168 ns, so the window is 0.80 to 1.20 ns about the same middle
  (``make grade122-reports`` at f75faac).
- At the release's register-file region (80% of the band's height) the final global route
  overflowed on 6 gcell edges at the top corners of TAP5 and TAP6, where the pocket above MICH
  meets the band below the region. At 75% those corners route; one gcell edge inside the region
  stays one track over (runs/grade122.rst, signoff/pending).

Closure
-------

The first whole sign-off of the grade missed setup by 0.594 ns at tap bank 0's clock-gate enable
and by 0.497 ns into the egress data registers, where the flow's own nominal extraction read
+0.089 ns. Both paths run through x1 gates that drive 70 to 175 fF at slews of 0.9 to 1.6 ns,
within the Liberty's 2.5 ns, and such gates lose most to the slow corner's heavier wires. The
gate itself cannot be sized or cloned, but its enable logic can: the ECO stage times the
functional corners on wires made as sign-off's (the LEF's cut resistance, capacitance times
1.12 and 0.88) and repairs setup to 0.05 ns (``ECO_CORNER_RC``, ``ECO_SETUP_MARGIN``). Sign-off
then passed with +0.082 ns of setup and +0.075 ns of hold (runs/grade122.rst). No RTL change was
needed, so the frame time (4,149 cycles) and the latency (1,043 cycles) are release 1.2's.

Low-power layout (release 3.0)
==============================

Release 3.0 runs release 1.2's function at ``clk_core`` = 110.592 MHz with less power at the
bench's sustained workload, laid out anew in release 1.2's outline and pins (lowpower/,
signoff/anc_engine_lp.toml). Its RTL is release 1.2's with the patches ``lowpower/*.patch``, and
its constraints are release 1.2's.

Where the power goes
--------------------

Release 1.2 takes 23.26 mW over the workload's five frame periods. Sign-off's power over three
windows of its layout, joined to a walk of the clock network (runs/lp_breakdown.rst,
``make lp-breakdown``):

============================== ======== ======== ========
Part (mW)                      Whole    Busy     Idle
============================== ======== ======== ========
Tree above the leaf gates      6.94     6.94     6.94
Leaf gates                     0.72     1.31     0.61
Tree below the leaf gates      1.09     7.27     0.00
Free flip-flops (913)          4.30     5.04     4.35
Spare flip-flops (185)         0.89     0.92     0.88
Gated flip-flops (16,645)      5.24     33.82    0.01
Combinational                  2.78     18.83    0.01
Memories                       1.31     43.11    0.01
Total                          23.26    117.25   12.81
============================== ======== ======== ========

The engine is busy for 15% of a frame. The other 85% cost 12.8 mW, all of it the tree above the
leaf gates and the flip-flops on the free clock, and that floor is 10.9 mW of the average. A
free scan flip-flop takes 42.7 fJ a cycle, nearly all at its clock pin: a spare flip-flop with D
tied and Q open takes as much. The clock edges are sharp (under 70 ps at every sink at the
typical corner), so a slew limit would save nothing.

The 2.2 mW between two layouts of release 1.0's RTL (21.05 mW at 7e2067b, 23.26 mW at 24cba27)
came in two steps. At b8800cc the floorplan change led the tree builder to 142 more buffers
above the leaf gates (+0.91 mW), and at 24cba27 the 185 spare flip-flops joined the free clock
(+0.885 mW). Clean rebuilds of f645a19 and b8800cc gave their recorded power again.

Measures and the goal
---------------------

====================================== ========== =============================================
Measure                                Estimate   Basis
                                       (mW)
====================================== ========== =============================================
Leaf gates on the free data registers  -3.00      707 flip-flops at 4.72 uW less each enable's
and the lanes' control pipelines                  duty over the window, 41 gates at 1.9 uW
Spare flip-flops clocked in shift      -1.09      their clock pins (0.885) and the 19 buffers
alone                                             that clock only them (0.200)
Total                                  19.17      from 23.26 mW
====================================== ========== =============================================

The configuration's goal is ``power_mw`` at most 19.2 mW, the estimate for these measures, and
under the 20.9 mW (10% below release 1.2) that the release aims at.

Three candidates were left out. Tree buffers that clock only flip-flops that are now gated
(155 buffers, 1.45 mW in release 1.2) are not counted, since the tree is built again and its size
moved by 0.9 mW with placement alone. Branch gates above the leaf gates could stop about 5.4 mW
of the upper tree for 85% of a frame, but each adds a gate's delay ahead of every leaf gate
below it, while the deepest gated branch already sets the tree's latency and the chip balances
to the mean insertion delay within 0.1 ns. A clock slew limit would only allow slower edges,
and the repair and hold buffers take under 0.1 mW.

RTL
---

Every new gate is a ``cg_gate`` with ``scan_en`` at its test enable. Its enable is the load
condition of the registers below it, so each register takes the value it took in release 1.2 in
every cycle; the request copies and the register-file write entries had no load condition and
load whenever their next value differs from the one held. No cycle is added.

=================================== ======= ========== ==========================================
Gates                               Gates   Flip-flops Enable
=================================== ======= ========== ==========================================
``u_ing`` beat, hold, frame tag,    6       212        the register's own load (accepted beat,
load address and count, registers,                     register write, status count)
status counters
``u_hist`` tap, REFH, MICH and      17      223        the memory's enable (with the clear for
MODEL addresses, read and write                        REFH and MICH), entry loads, header
entries, request copies, frame                         commit, readback start
index, readback word
``u_egr`` output data               1       32         the output register's advance
Lane control pipeline               16      240        any control input or pipeline bit
``u_spare_gate``                    1       209 spare  ``scan_en``, as its test enable: the
                                            (layout)   spare flip-flops run in shift alone
=================================== ======= ========== ==========================================

``make lp-port-trace`` runs every bench test at 16 and 8 lanes on release 1.2's sources and on
the patched ones and compares every port in every cycle; ``make lp-register-trace`` compares the
gated registers by name at 16 lanes. Both find the runs equal, and ``make lp-port-trace-fault``
fails on a patch whose egress data gate lacks the term of a new header.

The register file's read pairs in ``u_rsw`` had one gate for the 416 flip-flops of all eight
slices (``u_pair_gate``) and one for the first adder stage's 208 (``u_tree1_gate``). Their
branches spanned the band, 1.23 and 1.06 ns deep below the gate at the slow corner, and the tree
builder balanced every other branch to the first. With the low-power gates in place the tree
reached that gate 0.23 ns later than release 1.2's did, and the mean register arrival at the tree
rose by 0.24 ns. The second patch (lowpower/2_rsw_gates.patch) gives each slice's pair register
and each first-stage adder its own gate beside it.

Clock tree
----------

- Before the tree every clock gate moves to the middle of the registers that it clocks
  (``CTS_GATES_AT_LEAVES``), so that each x1 gate drives a short wire into its own branch. The
  tree builder balances every branch to the deepest gated one, and with the gates where placement
  left them the register file's read ports made that 1.16 ns deep for 32 flip-flops.
- The spare flip-flops hang on ``spare_clock`` (``SPARE_CLOCK_NET``), whose gate leaves the clock
  while the register tree is built. Their branch is built afterwards from the gate, placed amid
  them, and the gate's clock pin joins the earliest register-tree output within 1,000 um
  (``SPARE_TAP_REACH``). Stages ahead of the gate bring their mean arrival to within 0.05 ns of
  the other flip-flops', as the scan chains run through them in shift.
- The stages that set the memories' lead aim at the middle of the flow's window plus 0.05 ns on
  nominal wires, where sign-off's corner RC reads the leads higher. With a window of 0.36 to
  0.80 ns (``SRAM_LEAD_MIN``, ``SRAM_LEAD_MAX`` in lowpower/config.mk) they aim at 0.58 ns.
- ``CTS_INSERTION_MIN`` and ``CTS_INSERTION_MAX`` (1.97 and 2.06 ns, mean flip-flop arrival at the
  slow corner on placement estimates, where release 1.2 reads 2.015 ns) add stages ahead of the
  register tree's root, or take out a root buffer that drives a single buffer.
- ``make lp-insertion`` holds the mean register insertion delay within 0.1 ns of release 1.2's
  (2.041 ns slow, 0.938 ns fast) on sign-off's corner RC, and the memory leads to release 1.2's
  window of 0.5 to 0.8 ns.

runs/lowpower.rst records how the tree's latency moved between placements (2.256 ns at the first,
1.89 to 2.22 ns later) and the attempts to hold it.

Result
------

The layout of 2832da4 signs off (``make lp-signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS with 30
checks) at 17.66 mW, under the goal of 19.2 mW and 24% below release 1.2. The estimate left out
the tree above the gates, which fell from 6.94 to 4.81 mW once 892 flip-flops had left the free
clock. Setup is +0.436 ns and hold +0.045 ns, the mean insertion delay 2.086 ns at slow and 0.925
ns at fast (``make lp-insertion``), and frame time and latency are 1.2's. The final global route
keeps 2 gcell edges one track over under the clock port's channel, listed in signoff/pending
(runs/lowpower.rst).
