=================
Integration notes
=================

anc_engine is hardened as one flat block and handed to chip integration as GDS, a LEF abstract,
the final netlist, SPEF, the SDC per mode and Liberty timing models at the slow and fast
corners. ``make views`` builds them into build/anc_engine/views/: anc_engine.gds,
anc_engine.lef, anc_engine_slow.lib and anc_engine_fast.lib (each written in a session with one
corner loaded), anc_engine.v, anc_engine_slow.spef and anc_engine_fast.spef, and
anc_engine_func.sdc and anc_engine_shift.sdc. Both SPEF files come from the flow platform's one
nominal extraction model; the sign-off scales that model's capacitance by 1.12 and 0.88 for its
slow and fast corners, so the chip should extract the block again at its own corners.
``make check-views`` holds the views to the final layout and to each other (runs/views.rst): no
shape of the GDS and no LEF rectangle lies outside the die, 4,520.16 x 1,417.50 um. This note
lists what the chip must provide and what it can rely on. The port-level behaviour is in
*anc_engine interface* (doc/interface.rst).

Placement and pins
==================

The block sits in the strip between the sensor hub (north) and the output mixer (south). Its
outline is a rectangle of about 3:1 with the long edges north and south. Ingress, ``clk_core``,
``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` pins are on the north edge; egress and
``scan_out`` pins on the south edge. No signal pin is on the east or west edge. Signal pins are on
Metal2 to Metal5; the block uses no layer above TopMetal1.

Power
=====

The block's supply pins are its TopMetal1 vertical straps (VDD and VSS), 4 um wide and running
the full height of the block: VDD centred at 32.4 um + k x 86.4 um from the west edge, VSS
43.2 um east of each VDD strap (``flow/config.mk``, ``TM1_*``; the LEF view gives the shapes).
TopMetal2 belongs to the chip, which must cross the block with TopMetal2 straps of both nets
and via them down to every TopMetal1 strap it crosses. The static IR drop figures of the block assume feed points at
those crossings; the pitch assumed is stated with each sign-off run in runs/. The block's share
of the 3% drop budget is what it measures from those points; the chip's grid down to them comes
on top.

Clock and reset
===============

- ``clk_core`` is 110.592 MHz from the audio PLL. The tree inside the block is balanced to its
  registers; the SRAM clock pins are clocked 0.5 to 0.8 ns early on a branch of their own. The
  Liberty models give the insertion delay.
- ``rst_n`` may be asserted at any time; it is released inside the block through a two-stage
  synchronizer. It must be held low for at least 2 cycles of a running ``clk_core``.
- ``rst_n`` of this block is also the stream reset of the hub's ingress port and of the mixer's
  egress port: after it, both streams restart at a packet header (doc/interface.rst, "Reset and
  clear").
- ``rst_n`` must be asserted after scan test, since shifting leaves arbitrary state in every
  register and memory contents are not cleared by scan.

Streams
=======

- Ingress: the hub must expect ``s_axis_tready`` to stay low for a whole frame's processing at a
  header. The longest time a header is held is one adapting FRAME (about 4,200 cycles at 16
  lanes, 38 us) plus a clear (1,024 cycles) if a CLEAR came first.
- Egress: the mixer should keep ``m_axis_tready`` high. An anti-noise packet that cannot start
  before the next frame's result is ready is replaced, and one that has started and is stalled
  makes the next result be discarded; both are counted in EGRESS_DROPS.

Test
====

``scan_en`` selects shift in every scan flip-flop and enables every clock gate. ``test_mode``
bypasses the reset synchronizer. 16 chains run from ``scan_in[i]`` to ``scan_out[i]``; the shift
clock is 20 MHz. The SRAM BIST ports are tied inactive inside the block.

Spare cells
===========

The block holds 186 groups of spare cells for metal-only changes (doc/plan.rst, Spare cells):
per group two NAND2, two NOR2, two inverters, a MUX2, a buffer and a scan flip-flop, 152 um
apart over the band and 76 um apart over the register file and the control logic. Gate inputs
are tied low through the group's own tie cells and gate outputs are open. The flip-flops are on
``clk_core`` and on the scan chains. All are named ``spare_NNN_*`` in the netlist and the DEF.
