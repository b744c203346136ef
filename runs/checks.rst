=======================================
Scan flush, four-state run, equivalence
=======================================

The project's own checks of ``tests/checks.mk``: ``make scan-flush``, ``make xcheck``,
``make equiv`` and ``make equiv-fault``. Each ran at 4 threads on the layout database
``build/anc_engine/layout/7_eco.odb`` of 19:53 (the flow of commit 97084b3, the last stage that
the flow writes as a database) and the RTL of commit 449066c. Times are wall times of the whole
make target on a machine shared with other runs.

Results
=======

=============== ============================================ ============================== ========
Check           Measure                                      This run                       Time
=============== ============================================ ============================== ========
scan-flush      chains shift a 72-bit pattern after exactly  16 of 16                       10 s
                their traced length
scan-flush      flip-flops in the chains, in the netlist     17,186 and 17,186
scan-flush      chains from scan_in[i] to scan_out[i]        0 of 16 (miss, see below)
scan-flush      fault case: chain 5 cut at position 537      chain 5 alone fails, 37 of 72
                                                             bits wrong
xcheck          cycles after reset with an unknown control   0 of 6,277                     2 s
                output, or unknown data with TVALID high
xcheck          fault case: reset of ``u_ing.at_header``     s_axis_tready unknown from
                removed                                      cycle 4, 19,999 of 24,229
                                                             cycles flagged
equiv           layout netlist against the RTL, scan off     EQUIVALENT, exit 0, 9 s in     10 s
                                                             the checker
equiv-fault     ``m_axis_tdata`` bits 0 and 1 take each      NOT-EQUIVALENT, exit 1, 78 s   82 s
                other's data input                           in the checker
=============== ============================================ ============================== ========

Scan flush
==========

The chains were traced in the database from each ``scan_in`` through buffers, delay cells and
inverters to the next SCD pin, and from each flip-flop's Q or Q_N on. The 16 chains hold 1,074
or 1,075 flip-flops, 17,186 in all, which is every flip-flop of the netlist; chains 1 and 15
invert, since an odd number of register-file storage flip-flops pass them on from Q_N. With
``scan_en`` and ``test_mode`` high and ``rst_n`` high, each ``scan_in[i]`` took a marker of
1110 and the chain's number, then 0011 sixteen times; on every chain, all 72 bits arrived in
order, with the chain's polarity, exactly as many cycles later as the chain is long.

Miss: no chain ends at the ``scan_out`` of its own index. The chain from ``scan_in[0]`` ends at
``scan_out[8]``, ``scan_in[1]`` at ``scan_out[3]``, ``scan_in[2]`` at ``scan_out[14]``, and so
on for all 16 (``build/checks/scan/trace.log``). The stitching pairs the i-th input and the
i-th output in order of pin position, and the pins of the two edges are not in the same order
of index. The target fails until the stitch pairs ``scan_in[i]`` with ``scan_out[i]``.

The same flush on the database ``5_grt.odb`` of 19:06, with the kit's flip-flop models left
without their clock-to-output delay, also passed every shift; the delay stays, since without it
the result rests on the order in which the simulator updates flip-flops within one edge.

Four-state run
==============

The RTL starts from unknown registers and memories. ``rst_n`` is low until the fourth falling
edge of the clock; from its release, every falling edge checks ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast``,
and ``m_axis_tdata`` while ``m_axis_tvalid`` is high. The run waits out the clear after reset,
sends a CLEAR, a 4-word MODEL_LOAD, two TAP_LOADs, writes CTRL (adaptation on) and MU, sends a
FRAME with all four mic beats, and reads back a tap word and the FRAMES register, with
``m_axis_tready`` low one cycle in three from the FRAME on. It saw the anti-noise header in cycle 3,135 after
reset and the two replies in cycles 6,245 and 6,254, after the tap update.

A first fault case removed the reset of ``u_egr.anti_valid``. It showed no unknown output: an
``if`` on an unknown condition takes its ``else`` branch in RTL simulation, so the anti-noise
packet was never sent and the run failed only on the missing packet. The four-state run thus
finds unknowns that reach the ports through expressions, and not those that an ``if`` or
``case`` in the RTL hides; the gate-level runs of the sign-off start from random states instead.
The case kept is the reset of ``u_ing.at_header``, which reaches ``s_axis_tready`` through
expressions alone.

Equivalence
===========

The reference is the RTL with ``scan_out`` removed; the candidate is the netlist written from
the database with its scan outputs removed and its fill, decap and antenna cells left out, with
``scan_en`` and ``test_mode`` held at 0. The 12 SRAMs are compared at their pins. The RTL
comparison finished at full size, 110,822 instances in the netlist, so the synthesized netlist
was not needed as a stand-in.

The job compares free registers (mode ``replace``). A job that pairs registers one to one, run
on the placed netlist of an earlier flow run (``3_place.odb``, from the RTL of the working tree
at 19:36), stopped with no answer (exit 2) on 22 registers of the RTL without a partner: bits 0
to 21 of ``u_rsw.total``, below the rounding bit, which nothing reads and synthesis drops. The
free job proved that netlist equivalent in 7 s.

A first fault case, one NAND replaced by a NOR deep in the logic of that netlist, ended with no
answer (exit 2) after 611 s. The case kept swaps the data inputs of two output registers, which
the checker finds not equivalent in 78 s.

Not run
=======

The 8-lane configuration; the flush on a database other than the newest; the four-state run on
a netlist.
