========================================
Scan flush, four-state runs, equivalence
========================================

The project's own checks of ``tests/checks.mk``: ``make scan-flush``, ``make xcheck``,
``make xcheck-netlist``, ``make equiv`` and ``make equiv-fault``.

Run: a clean export of commit d98d43b, with ``tests/checks.mk`` included by a make file outside
the export; ``make build/anc_engine/layout/7_eco.odb`` (synthesis through the ECO stage, the last
database that the flow writes, 2 min 41 s), then each check, all at 4 threads on a machine shared
with other runs. Times are wall times of the whole make target.

Results
=======

============== ============================================ =============================== ======
Check          Measure                                      This run                        Time
============== ============================================ =============================== ======
scan-flush     chains that shift a 72-bit pattern after     16 of 16                        8 s
               exactly their traced length
scan-flush     flip-flops in the chains, in the netlist     17,450 and 17,450
scan-flush     chains from scan_in[i] to scan_out[i]        0 of 16 (miss, see below)
scan-flush     fault case: chain 5 cut at position 545      chain 5 alone fails, 37 of 72
                                                            bits wrong
xcheck         cycles after reset with an unknown control   0 of 6,277                      1 s
               output, or unknown data with TVALID high
xcheck         fault case: reset of ``u_ing.at_header``     s_axis_tready unknown from
               removed (a patch of the RTL)                 cycle 4 after reset
xcheck-netlist the same measure on the layout netlist       0 of 6,277                      7 s
xcheck-netlist fault case: RESET_B of ``u_egr.anti_valid``  m_axis_tvalid unknown from
               tied high                                    cycle 4 after reset
equiv          layout netlist against the RTL, scan off     EQUIVALENT, exit 0, 8 s in the  8 s
                                                            checker
equiv-fault    ``m_axis_tdata`` bits 0 and 1 take each      NOT-EQUIVALENT, exit 1, 93 s    96 s
               other's data input                           in the checker
============== ============================================ =============================== ======

Scan flush
==========

The netlist is written from the database with fill, decap and antenna cells left out. The chains
are traced in the database from each ``scan_in`` through buffers, delay cells and inverters to
the next SCD pin, and from each flip-flop's Q or Q_N on. The 16 chains hold 1,090 or 1,091
flip-flops, 17,450 in all, which is every flip-flop of the netlist; chains 2 and 3 invert, since
an odd number of register-file storage flip-flops pass them on from Q_N. With ``scan_en``,
``test_mode`` and ``rst_n`` high, each ``scan_in[i]`` took a marker of 1110 and the chain's
number, then 0011 sixteen times; on every chain all 72 bits arrived in order, with the chain's
polarity, exactly as many cycles later as the chain is long. The simulation took 3 s.

Miss: no chain ends at the ``scan_out`` of its own index. The chain from ``scan_in[0]`` ends at
``scan_out[9]``, ``scan_in[1]`` at ``scan_out[3]``, ``scan_in[2]`` at ``scan_out[14]``, and so
on for all 16 (``build/checks/scan/trace.log``). The stitching pairs the i-th input and the
i-th output in order of pin position, and the pins of the two edges are not in the same order
of index. The target fails until the stitch pairs ``scan_in[i]`` with ``scan_out[i]``.

A flush on the shared build's ``5_grt.odb`` of 19:06, with the kit's flip-flop models left
without their clock-to-output delay, also passed every shift. The delay stays, since without it
the result rests on the order in which the simulator updates flip-flops within one edge.

Four-state runs
===============

The design starts from unknown registers and memories. ``rst_n`` is low until the fourth
falling edge of the clock; from its release, every falling edge checks ``s_axis_tready``,
``m_axis_tvalid`` and ``m_axis_tlast``, and ``m_axis_tdata`` while ``m_axis_tvalid`` is high.
The run waits out the clear after reset, sends a CLEAR, a 4-word MODEL_LOAD, two TAP_LOADs,
writes CTRL (adaptation on) and MU, sends a FRAME with all four mic beats, and reads back a tap
word and the FRAMES register, with ``m_axis_tready`` low one cycle in three from the FRAME on.
The RTL and the layout netlist both gave the anti-noise header in cycle 3,135 after reset and
the two replies in cycles 6,245 and 6,254, after the tap update. The simulations took 0.5 s
(RTL) and 2.5 s (netlist).

The RTL run first had a fault case that removed the reset of ``u_egr.anti_valid``. It showed no
unknown output: an ``if`` on an unknown condition takes its ``else`` branch in RTL simulation,
so the anti-noise packet was never sent and the run failed only on the missing packet. The RTL
run thus finds unknowns that reach the ports through expressions, not those that an ``if`` or
``case`` hides. Its case is now the reset of ``u_ing.at_header``, which reaches
``s_axis_tready`` through expressions alone. The netlist run has no such gap, and its fault
case is the lost reset of ``u_egr.anti_valid``, which it shows as an unknown ``m_axis_tvalid``.

Equivalence
===========

The reference is the RTL with ``scan_out`` removed; the candidate is the netlist written from
the database with its scan outputs removed and fill, decap and antenna cells left out, with
``scan_en`` and ``test_mode`` held at 0. The 12 SRAMs are compared at their pins. The RTL
comparison finished at full size, 111,220 instances in the netlist, so the synthesized netlist
was not needed as a stand-in.

The job compares free registers (mode ``replace``). A job that pairs registers one to one, run
on the placed netlist of an earlier flow run (``3_place.odb``, from the RTL of the working tree
at 19:36), stopped with no answer (exit 2) on 22 registers of the RTL without a partner: bits 0
to 21 of ``u_rsw.total``, below the rounding bit, which nothing reads and synthesis drops. The
free job proved that netlist equivalent in 7 s.

A first fault case, one NAND replaced by a NOR deep in the logic of that netlist, ended with no
answer (exit 2) after 611 s. The case kept swaps the data inputs of two output registers.

In the shared checkout at 20:08, the database of 20:04 against RTL files edited after its
synthesis ended with no answer (exit 2) after 183 s, with 295 registers of the RTL without a
partner. The target now prints a note naming the RTL files that are newer than the database.

Not run
=======

The 8-lane configuration; the flush and the netlist runs on a database other than the newest;
the four-state runs from more than one start or with other traffic.
