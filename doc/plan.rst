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
