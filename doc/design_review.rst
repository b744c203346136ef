=============
Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working concrete
cases through it. A second review of the plan added three cases (R2-1 to R2-3). Each row gives
the failing case, its severity, the fix now in the specification and the test or run that shows
it, with its result. A result names the run that gave it; "not run" means that the test exists
or is planned but has not produced a result yet.

============ ========================================== ======== ================================================ ================================== ==========
Finding      Failing case                               Severity Fix                                              Test or run                        Result
============ ========================================== ======== ================================================ ================================== ==========
DR-1         The update paired f[n] with x[n-63-k];     serious  The update uses x[n-64-k]; REFH keeps n to       bench run ``test=dr1``: one-tap    not run
             the model length is 64                              n-191 of its 256 slots                           model, one nonzero reference
DR-2         At 8 lanes the adjoint took 2,048 cycles   serious  Loops k, reference, speaker; adjoint on lanes    tests/run_lanes8.sh: bench at      not run
             and two products met one slot in                    0 to 3 at both sizes                             LANES = 8; synthesis of LANES = 8
             consecutive cycles
DR-3         A FRAME accepted while the previous frame  serious  Every header waits for the idle engine           bench run ``test=dr3``: back-to-   not run
             is busy overwrote MICH and contended for                                                              back FRAMEs, FRAME behind a long
             the tap banks                                                                                          model load
DR-4         A FRAME that ends after its references     serious  Commit at the 8th reference beat; missing mics   bench run ``test=dr4``: each       not run
             left the adjoint waiting                            written as 0, adaptation skipped, counted        malformed case, counters read back
DR-5         An enable changed inside a frame updated   serious  Configuration applied only while idle            bench run ``test=dr5``             not run
             some taps and not others
DR-6         Egress back-pressure stalled the engine    serious  One-packet anti-noise buffer; a newer packet     bench run ``test=dr6``             not run
                                                                 replaces an unstarted one, drop counted
DR-7         A long readback before a FRAME broke the   serious  One-word readback into a one-reply buffer;       bench run ``test=dr7``             not run
             latency bound and collided with the FIR             a started reply is in the latency budget
DR-8         Turned REFH macros: Metal4 bars parallel   serious  TopMetal1 straps with stacked vias across each   trial layout: route of the REFH    not run
             to the Metal5 straps; pins leave against            turned macro; fallback to all twelve macros in   pin rows and grid check
             Metal2's direction                                  the strips
DR-9         Register-file storage flip-flops drove 9   serious  Entries written through clock gates; scan from   fanout of the storage nets after   not run
             or 10 loads against the fanout limit of 8           Q_N; repair buffers join the register-file group scan and after the tree
R2-1         New anti-noise while a started packet is   serious  "Started" means the header has been offered;     bench run ``test=stall``           not run
             stalled: no rule, mixed-frame packet                a new result meeting a started packet is
             possible                                            discarded whole and counted
R2-2         The cross-lane sum wrapped at 48 bits, so  serious  Lane accumulators stay 48 bits (they cannot      model test of the saturation case;  not run
             a large output saturated with the wrong             overflow); reduction, rounding and saturation    bench run ``test=saturate``
             sign                                                are 52 bits wide, sums are exact
R2-3         After a reset in mid-packet the rest of    serious  rst_n also resets the stream state of the       bench run ``test=reset``           not run
             the packet was decoded as a header                  neighbours; both streams restart at a header
                                                                 (doc/interface.rst, "Reset and clear")
============ ========================================== ======== ================================================ ================================== ==========

Other points taken into the plan
================================

- SRAM input hold times reach 1.1 ns at the slow corner. The early SRAM clock branch covers
  about half; hold repair covers the rest.
- Starting utilization is defined on the scan-inserted netlist at global placement over the
  placeable area, so the frozen outline follows from a measured figure.
- The integration notes ask for rst_n to be asserted after scan test, and state the longest
  time that a packet header can be held.
