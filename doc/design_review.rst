=============
Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working concrete
cases through it. A second review of the plan added three cases (R2-1 to R2-3). Each row gives
the failing case, its severity, the fix now in the specification and the test or run that shows
it, with its result. A result names the run that gave it; "not run" means that the test exists
or is planned but has not produced a result yet. The spare cells and the port buffers added
since are layout changes that leave the architecture as planned, so they had no review of their
own; their runs are in runs/spare_cells.rst.

Rows ECO1-1 to ECO1-8 come from the review of ECO 1, in which a mic fault clears
``CTRL.adapt_en`` through a metal-only change (doc/plan.rst, ECO 1). Row DEN-1 comes from the
first run of the kit's density rules on release 1.0's layout (runs/drc_density.rst). Rows
ECO2-1 to ECO2-7 come from the review of ECO 2, in which a READBACK header waits while an
earlier READBACK is on its way to the reply buffer (doc/plan.rst, ECO 2). Rows SG-1 to SG-6 come
from the review of the speed grade's plan, in which release 1.2's function is laid out anew at
122.88 MHz in release 1.2's outline and pins (doc/plan.rst, Speed grade (122.88 MHz)). Their
results come from the grade's layout of 18b94fd (DEF c207a226...) and its record run
(``signoff run signoff/anc_engine_122m.toml --record``, SIGNOFF PASS, runs/grade122.rst) unless
another commit is named. Rows LP-1 to LP-5 come from the review of the low-power plan, in which
release 1.2's function is laid out anew at 110.592 MHz with less power (doc/plan.rst, Low-power
layout (release 3.0)), and row LP-6 from its first whole sign-off. Their results come from the
runs named in runs/lp_breakdown.rst and runs/lowpower.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 24 24 15

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-1
     - The update paired f[n] with x[n-63-k]; the model length is 64, so every tap update differed from the requirements.
     - serious
     - The update uses x[n-64-k]; REFH keeps frames n to n-191 of its 256 slots.
     - Bench run ``delay``: one model tap and one reference sample; tap k may move only in frame 65 + k. Model test of the same case.
     - pass (bench of the whole sign-off at 24cba27, 15 of 15 items; model tests)
   * - DR-2
     - At 8 lanes the adjoint took 2,048 cycles, and two products met one accumulator slot in consecutive cycles.
     - serious
     - Loops k, reference parity, speaker at 8 lanes; the adjoint runs on lanes 0 to 3 at both sizes.
     - tests/run_lanes8.sh: bench runs ``workload`` and ``delay`` at LANES = 8; synthesis of LANES = 8.
     - pass: latency 2,067 of 2,088 cycles, frame 7,220; 55,723 cells at 8 lanes
   * - DR-3
     - A FRAME accepted while the previous frame was busy overwrote the MICH slot that the adjoint still read and contended for every tap bank.
     - serious
     - Every header waits (s_axis_tready low) until the engine is idle.
     - Bench run ``back_to_back``: FRAMEs back to back, a FRAME behind a 1,024-word model load, mic beats 1,500 and 3,000 cycles late. RTL assertion: no packet write meets a pass.
     - pass (bench of the whole sign-off at 24cba27)
   * - DR-4
     - A FRAME ending after its references left the adjoint waiting or took the next packet's beats as mics.
     - serious
     - Commit at the 8th reference beat; before it nothing moves; after it missing mics are written as 0, adaptation is skipped and the error is counted.
     - Bench run ``malformed_frames``: TLAST on every beat, over-long frames, counters read back. Model tests of each case.
     - pass (bench of the whole sign-off at 24cba27)
   * - DR-5
     - An enable changed inside a frame updated some taps and not others.
     - serious
     - Configuration packets are applied only while the engine is idle.
     - Bench run ``queued_config``.
     - pass (bench of the whole sign-off at 24cba27)
   * - DR-6
     - Egress back-pressure kept y values in the accumulator slots and stalled the engine.
     - serious
     - One-packet anti-noise buffer; a newer packet replaces one that has not started, and a drop is counted.
     - Bench run ``egress_hold``.
     - pass (bench of the whole sign-off at 24cba27)
   * - DR-7
     - A long readback before a FRAME broke the latency bound and collided with the FIR.
     - serious
     - One-word readback into a one-reply buffer; a started 3-beat reply is in the latency budget.
     - Bench run ``readback_frame``.
     - pass (bench of the whole sign-off at 24cba27); latency 1,043 cycles without a reply, 1,046 by the schedule with one
   * - DR-8
     - The turned REFH macros have Metal4 supply bars parallel to the Metal5 straps, and Metal2 pins that leave against Metal2's direction.
     - serious
     - TopMetal1 straps with stacked vias across each turned macro.
     - Trial route of the REFH pin rows and grid check (runs/place_first.rst); sign-off grid and routing on the first routed layout.
     - pass: 0 router violations on the 653 REFH nets (first whole sign-off run); sign-off grid 7 of 7 and routing 6 of 6 again at 24cba27
   * - DR-9
     - Register-file storage flip-flops drove 9 or 10 loads against the kit's fanout limit of 8.
     - serious
     - Entries written through clock gates (no hold multiplexer); scan from Q_N; repair buffers on register-file nets join its group.
     - Floorplan check after scan stitching; sign-off electrical fanout after the tree.
     - pass after scan (make check-floorplan at 24cba27: 1,024 storage flip-flops, Q to 8 pins or fewer); after the tree: sign-off electrical 19 of 19 at 24cba27
   * - R2-1
     - New anti-noise while a started packet is stalled had no rule; a packet could mix two frames.
     - serious
     - A packet has started once its header has been offered; a new result meeting a started packet is discarded whole and counted.
     - Bench run ``egress_stall``: header and one beat taken, then TREADY low for over 27,700 cycles across 7 frames.
     - pass (bench of the whole sign-off at 24cba27): the started packet ends intact, EGRESS_DROPS = 7
   * - R2-2
     - The cross-lane sum wrapped at 48 bits, so a large output saturated with the wrong sign.
     - serious
     - Lane accumulators stay 48 bits (they cannot overflow at 8 or 16 lanes); the reduction, rounding and saturation are 52 bits wide, so sums are exact.
     - Model test with an exact sum of 3 x 2^46; bench run ``saturation``: 0.5 taps and 0.75 references give +32767.
     - pass (model tests; bench of the whole sign-off at 24cba27)
   * - R2-3
     - After a reset of this block alone in mid-packet, the rest of the packet was decoded as a header.
     - serious
     - rst_n also resets the stream state of the hub and the mixer; both streams restart at a header (doc/interface.rst, Reset and clear; doc/integration.rst).
     - Bench run ``reset``: 2-cycle resets mid-load, mid-FRAME, mid-reply and during an update; a header in the first cycle that s_axis_tready allows.
     - pass (bench of the whole sign-off at 24cba27)
   * - ECO1-1
     - CTRL readback value with leak_en set: with CTRL = 1 alone, a mic fault that cleared the whole of CTRL read back 0, as the rule gives, so a clear that also took leak_en passed. A host that sets adapt_en again by read-modify-write would then run without leakage.
     - serious
     - Bench test ``mic_fault`` sends every fault position with CTRL = 3 and with CTRL = 1, and expects CTRL to read 0x0002 and 0.
     - Bench run ``malformed_frames+mic_fault`` of make eco1-signoff-bench; make eco1-new-logic-mutants with ``eco1_mutant_whole_ctrl.patch``.
     - pass (12 of 12 runs, c59d17a); the whole-register mutant fails the four cases with CTRL = 3 and passes those with CTRL = 1 (runs/eco1_bench.rst)
   * - ECO1-2
     - Existing tests that stop adapting after a frame with missing mic beats: under ECO 1, ``malformed_frames``, ``back_to_back`` and ``backpressure`` still passed but checked fewer tap updates (20 to 8 adapting frames in ``malformed_frames``, 17 to 11 in ``back_to_back``).
     - serious
     - The bench writes CTRL again after each such frame and prints the adapting frames of each test.
     - make eco1-adapting-frames: the patched bench on the release RTL and on the ECO 1 RTL, counts compared; make eco1-adapting-frames-fault without the CTRL writes.
     - pass: 12 of 12 tests equal at 16 and at 8 lanes (c59d17a); the fault case fails on both differences (runs/eco1_bench.rst)
   * - ECO1-3
     - Sense of frozen's layer list: listing the layers that the patch changes (Metal1 to Metal3) would fail ``frozen`` on the patch's own wires, and listing none would let a change on Metal4 or Metal5 pass unseen, since the check judges each listed layer and fails it on any changed wire.
     - moderate
     - ``layers`` lists every layer that must stay unchanged: Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1; the changed masks are the rest, named in runs/eco1.rst and the integration notes.
     - ``signoff run signoff/anc_engine_eco1.toml --only frozen`` (CI step eco1-frozen).
     - pass: 13 of 13 items, every listed layer with 0 changes (b40d562, runs/eco1.rst)
   * - ECO1-4
     - The router moves untouched nets: an incremental detailed route on the routed database also reroutes neighbours and clock trunks, whatever their wire type, which adds masks and shifts the clock tree under a hold margin of +0.075 ns.
     - serious
     - The patch's nets are routed in a scratch session from the DEF in which every other net is special with its present wires, and only their wiring is spliced into the patched DEF (eco/eco1/route.tcl, eco/eco1/splice_def.py); a goal holds nets_rerouted to the patch's five nets.
     - ``frozen`` (clock_tree, layers) and the goal on nets_rerouted in the sign-off of ECO 1.
     - pass: nets_rerouted 5, clock_tree 0 changes, hold +0.075 ns as in release 1.0 (b40d562, runs/eco1.rst)
   * - ECO1-5
     - Base rebuild: the ECO could start from a database that is not the released one (a stale build, or a flow input changed since), and a base target made in the patched copy would read the patched constraints, since flow/eco.tcl reads constraints/ by relative path and repairs against both modes.
     - serious
     - ``make eco1-base`` holds the rebuilt DEF to the digest in runs/release_1_0_def.sha256; the ECO stages take the release database and the patched constraints by explicit path, and no base target is made in build/eco1/src.
     - ``make eco1-layout`` (CI step eco1-layout).
     - pass: digest b7459f29... in three clean builds at 8 threads (runs/eco1.rst)
   * - ECO1-6
     - Spare choice: the nearest spare NOR2 had a neighbour's Metal2 jogs over its pins, and with that net held the router left one Metal2 spacing marker at its output after 27 rounds.
     - moderate
     - eco/eco1/functional.tcl takes the nearest free NOR2 that no other net crosses on Metal2 (its own tie nets aside).
     - Scratch route of ``make eco1-layout`` and sign-off ``routing`` and ``drc`` of ECO 1.
     - pass: 0 router markers with ``spare_130_nor2_2``, DRC 0 markers (b40d562, runs/eco1.rst)
   * - ECO1-7
     - ``scan_en`` timed in shift: its 2.1 mm port net has no buffer, so the shift models put it into the pin and give 84.8 ps (slow) and 53.9 ps (fast) more hold slack on ``scan_en`` than flat timing.
     - moderate
     - None in ECO 1: a port buffer is a new cell, and the port net runs on Metal4 and Metal5, which stay unchanged. The integration notes give the margin; signoff/pending lists the miss.
     - ``make eco1-views-correlation``; timing of ``scan_en`` by ``make eco1-scan-enable``.
     - open: correlation fails at ``scan_en`` alone; flat timing meets setup by +25.538 ns and hold by +0.546 ns (b40d562, runs/scan_enable.rst)
   * - ECO1-8
     - Two register READBACKs while the egress is busy: ``s_axis_tready`` returns before the first reply reaches the reply buffer, and the second READBACK replaces it. A fault of release 1.0 that ECO 1 makes likelier, since frames after a mic fault do not adapt.
     - serious
     - None in ECO 1, which the change request limits to the mic-fault rule. The integration notes give the host rule (one READBACK at a time); signoff/pending lists the miss.
     - Bench test ``readback_pair`` (``make eco1-readback-pair``), on the release RTL and on ECO 1.
     - open for releases 1.0 and 1.1: fails on both (c59d17a, runs/eco1_bench.rst); closed in release 1.2 (ECO2-1)
   * - ECO2-1
     - The READBACK window: a register READBACK decoded in t1 still sees ``reply_empty`` = 1, so ``s_axis_tready`` rises in t2 and a second READBACK offered in t1 or t2 is taken in t2 and overwrites the held reply. A fix with a state bit from a spare flip-flop would start unknown after power-up, since the spares' RESET_B is on their group's tie-high net, and a reset inside the window could leave it set and hold every later header.
     - serious
     - Combinational: ``readback_ok`` takes ``reply_empty & ~reply_request`` (eco/eco2/rtl.patch); no state bit, no spare flip-flop. In the layout one spare MUX2 adds ``reply_request`` to the OR of readback_ok's O21AI.
     - Bench test ``readback_pair`` (``make eco2-readback-pair``) on ECO 2 and on release 1.1; mutants of the new logic (``make eco2-new-logic-mutants``); ``make eco2-equiv``.
     - pass: ``readback_pair`` passes on ECO 2 at 16 and 8 lanes and fails on release 1.1 (READBACK header 60000011 accepted while 1 replies are not sent); 4 of 5 new-logic mutants caught, the fifth (``reply_immediate`` for ``reply_request``) proved equal at the ingress's ports; ``make eco2-equiv`` EQUIVALENT (f3b48d2, 22d88aa; runs/eco2_bench.rst, runs/eco2.rst)
   * - ECO2-2
     - One-cycle rule: with ``s_axis_tready`` from a flip-flop, the decode cycle now behaves as a full reply buffer, so a header of another type first offered in t2 is taken in t3, one cycle later than in 1.1. A fix that holds every header after every READBACK would pass a test that checks only the replies.
     - moderate
     - The rule is stated in the interface document (READBACK headers, as patched by ECO 2) and the integration notes. ``readback_pair`` checks the acceptance cycle of a FRAME header offered in t1 (taken in t2) and first offered in t2 (taken in t3).
     - ``make eco2-readback-pair``; the mutants that hold every header in the decode cycle or until the reply buffer is empty (``make eco2-new-logic-mutants``).
     - pass: a FRAME offered in t1 is taken in t2 and one first offered in t2 in t3; both mutants that hold every header are caught (f3b48d2, runs/eco2_bench.rst)
   * - ECO2-3
     - Adapting-frame counts of tests whose random draws follow the acceptance cycle: ``backpressure`` draws the egress ready from the shared random source every cycle, so once the one-cycle rule delays a header its packet stream and its counts part from 1.1.
     - moderate
     - The comparison reports a test that parts with both counts, the cycle where the runs part and the delayed header, and still requires the test to adapt after each mic fault as its CTRL writes intend; every other difference fails.
     - ``make eco2-adapting-frames`` at 16 and 8 lanes, and its fault case ``make eco2-adapting-frames-fault``.
     - pass: the 12 tests whose packet stream does not move are equal at 16 and 8 lanes; ``backpressure`` parts after FRAME header 20 at 16 lanes (cycle 44541, taken one cycle later), with 29 adapting frames under 1.1 and 40 under 1.2 (31 and 39 at 8 lanes), and adapts after each of its 3 mic faults; the fault case fails as intended (3918553, runs/eco2_bench.rst)
   * - ECO2-4
     - Present layers of the patch nets: ``reply_request`` runs from the ingress to both reply clock gates on Metal4 and Metal5, and the tie net has a Metal4 piece. ECO 1's route removes each patch net's whole wiring and routes it on Metal1 to Metal3, which would change Metal4 and Metal5 and fail ``frozen``.
     - serious
     - The functional stage lists each patch net's present layers. Only the new net is routed whole; a net that gains or loses pins keeps its wiring, loses only the stubs of lost pins (on Metal1 to Metal3, else the stage stops) and gains branches to its nearest Metal2 or Metal3 segment (eco/eco2/prune_def.py, route.tcl, splice_def.py).
     - ``make eco2-frozen`` against 1.1 and ``make eco2-frozen-1-0`` against 1.0.
     - pass: 13 of 13 items each, Via3 to TopMetal1 with 0 changes, nets_rerouted 4 against 1.1 and 9 against 1.0 (22d88aa, runs/eco2.rst)
   * - ECO2-5
     - ``reply_request`` also enables the clock gates of the reply header and reply word, and the block's worst setup path ends at a clock-gate enable; the two spare inputs add load to that net.
     - moderate
     - No repair in the ECO; the enables' slack is reported at slow with the added load, and a miss would be a base-layer change, to be reported rather than made.
     - ``make eco2-patch-timing`` on ECO 2's and ECO 1's corner SPEFs.
     - pass: word gate enable +3.999 ns (1.1: +4.036 ns), header gate enable +5.535 ns (+5.563 ns) at slow; paths with moved wiring hold by +0.228 ns and more at fast (22d88aa, runs/eco2.rst)
   * - ECO2-6
     - Spare choice: ECO 1's rule (no other net's Metal2 over the cell) took a MUX2 237 um away whose own tie net, kept after its stubs are removed, runs on Metal2 over A0, A1 and S; the scratch route ended with three faults.
     - moderate
     - eco/eco2/functional.tcl takes the nearest free MUX2 whose used pins no other net covers on Metal2, the spare's own tie nets aside: ``spare_182_mux2_1``, 14.6 um from the O21AI.
     - Scratch route of ``make eco2-layout``; sign-off ``routing`` and ``drc`` of ECO 2.
     - pass: 0 router faults with ``spare_182_mux2_1``; sign-off ``routing`` passes and ``drc`` finds 0 markers (22d88aa, runs/eco2.rst)
   * - ECO2-7
     - The router's final check in the scratch session counts markers on shapes that the session splits off one net (a held via pad's minimum area, a net against its own branch), so a gate on its marker count would refuse every branch route.
     - minor
     - eco/eco2/route_markers.py passes only markers on a kept net alone or between a kept net and its own branch, and fails on any other; sign-off's ``drc`` judges the spliced layout.
     - ``make eco2-layout``; ``make eco2-route-markers-fault`` on the first trial's report.
     - pass: 7 of 7 markers on split shapes, 0 faults; the trial's report gives 3 faults (22d88aa, runs/eco2.rst)
   * - DEN-1
     - The plan draws no metal or diffusion fill, and the sign-off runs no density rule. The release layout misses every minimum global density but GatPoly's (Metal5 15.01%, TopMetal1 9.20% against 35% and 25%) and the 25% coverage of most 800 um windows on Metal2 to Metal5.
     - serious for tape-out, none for function or timing as signed off
     - None in releases 1.0 and 1.1: fill changes every mask and the wires' coupling, so it is a change of the released layout. The integration notes ask the chip's fill to cover the block on every layer from Activ to TopMetal2.
     - ``signoff run --only drc`` with ``[decks] density = true`` on a copy of the configuration, by hand.
     - open: 12 density rules fail, 121 markers, on release 1.0's layout and on ECO 1's; main rules 0 markers (b527c18, runs/drc_density.rst)
   * - SG-1
     - Frame bound: the limits allow 4,999 cycles a frame, but the locked bench fails a header held more than 4,200 cycles after an adapting FRAME at 16 lanes (``header_hold_bound`` in tb/anc_engine_tb.sv). A stage added for 8.138 ns that met the limit could still fail the bench, and release 1.2's 4,149 cycles leave 50.
     - serious
     - The plan takes 4,199 cycles as the bound and costs every kind of added stage per pass (``FIR_LEN``, ``ADJ_LEN``, ``UPD_LEN``): a lane-path stage costs about 3 cycles a frame, so at most 16 of them, a REFH or MICH read stage costs none, and the latency leaves 18 cycles of stages. Timing closed without a stage, so the grade's RTL is release 1.2's.
     - The header-hold check and ``bench_frame_cycles`` in every run of the grade's bench at ``+period_ns=8.1380`` (``make grade122-signoff-bench``; sign-off record run).
     - pass: no stage added; frame 4,149 cycles and latency 1,043 cycles, bench 15 of 15 items, both in the command of ``make grade122-signoff-bench`` (664 s, 64fb881) and in the record run, whose goals hold the two figures to 4,999 and 1,064 cycles
   * - SG-2
     - CI time: the grade has sources of its own (its design.json and the bench at ``+period_ns=8.1380``), so its bench, coverage and mutants must run in CI. CI at 1.2 took 26 and 31 minutes in two dry runs against an aim of 30, and the grade's bench took 664 s alone, besides its layout.
     - moderate
     - A fifth CI group runs ``grade122-signoff-bench`` with coverage and mutants. The ECO 1 and ECO 2 bench steps keep lock, design and bench; their RTL is frozen and their benches locked, so their coverage and mutants move to ``make signoff``, whose whole runs of signoff/anc_engine_eco1.toml and _eco2.toml make them. Release 1.0's stay in CI (runs/ci.rst, CI at 2.0).
     - tests/ci.sh with make replaced by a stub; the ECO bench steps alone; whole CI dry runs at 2.0 on an idle machine.
     - pass: the stub run counted 65 of 65 steps, and failed on one failing step and on one step taken out (eb1388f); whole dry run on a clean clone of 851664f on an idle machine, 65 of 65 steps in 1,191 s, 14.1 GB written; the first dry run (72509b4) failed ``flow-faults``, mended by the gate's own key per configuration (runs/ci.rst, CI at 2.0).
   * - SG-3
     - Clock-gate enables: the retime's worst endpoint is the enable of tap bank 0's low gate, -0.360 ns through a chain of x1 gates on 70 to 205 fF. The gate, ``sg13g2_slgcp_1``, is ``dont_use`` and ``dont_touch`` in its Liberty and has one size, so repair can neither size nor clone it.
     - serious
     - Every gate is placed beside its leaves, and repair sizes the enable logic ahead of the gate. The ECO stage repairs setup on wires made as sign-off's at each corner, to a margin of 0.05 ns (``ECO_CORNER_RC``, ``ECO_SETUP_MARGIN``, 18b94fd). Planned fallback in RTL: the bank's enable from a register of its own, decoded one cycle earlier from the ingress's load write as ``tapwrite_lane_low`` and ``tapwrite_zero`` are, which adds no cycle.
     - Flow timing after placement and after the ECO stage (``place_units.rpt``, ``eco_setup.rpt``); sign-off ``slack``.
     - pass: no gate enable misses at placement (``make grade122-place`` at ca463bb and fcd5fdb, doc/plan.rst, First placed run). The layout of fcd5fdb met setup in the flow's own timing (+0.144 ns at bank 0's enable) but failed sign-off there by 0.594 ns, and at bank 1's enable by 0.045 ns. On those paths x1 gates drive 70 to 175 fF at slews of 0.9 to 1.6 ns, where sign-off's corner wires cost far more than the flow's estimate (runs/grade122.rst). With the ECO on corner wires the record run gives bank 0's enable +0.401 ns and bank 1's +0.955 ns. The RTL fallback was not needed.
   * - SG-4
     - Pins of the slot: the grade must drop into release 1.2's slot. Pins placed anew would move, and pins taken from a DEF that is not release 1.2's (a stale build, or a flow input changed since) would go unseen.
     - serious
     - The floorplan takes every signal pin from release 1.2's DEF (flow/pins_from_def.tcl, ``PIN_DEF``). ``make grade122-base`` holds that DEF to the digest 42fe0ba9... recorded from two clean builds of 1235697 (runs/release_1_2_def.sha256) before any layout stage. Sign-off's ``frozen`` check holds ports, pins, pin order and outline against it, and two goals hold the die's width and height.
     - Digest check in every ``make grade122-layout``; ``make grade122-pin-table`` and its fault case; sign-off ``frozen`` and ``goals`` in the record run.
     - pass: digest equal in every layout; pin table equal to release 1.2's with the supply straps, empty difference (layout of 18b94fd), and the fault case found (aea66cd); sign-off ``frozen`` 4 of 4 items with 0 changes, and the die's width, height and area within their goals (record run)
   * - SG-5
     - Memory clock lead: at 8.138 ns the TAP and MODEL reads need a lead of at least 0.49 ns, and the 0.3 ns repair margin on top, since a read path has no logic to size. The memories' own branch led its capture registers by only 0.50 ns at the tree, and stages ahead of the branch can only lower the lead.
     - serious
     - Capture delays: the clock gates of a memory's capture registers take ``sg13g2_buf_2`` stages (``SRAM_CAPTURE_DELAY_BUFFER``), which clock them later and leave the memory input paths as they were. The window is 0.80 to 1.20 ns (``SRAM_LEAD_MIN``, ``SRAM_LEAD_MAX``), widened from 0.85 to 1.15 ns when the routed leads reached 1.168 ns.
     - ``make grade122-reports`` (lead of each memory at both corners, nominal and corner RC); ``make grade122-reports-fault`` (release 1.0's window must fail); sign-off ``slack``.
     - pass: the branch led by 0.500 ns at the tree and by 0.995 ns with the stages (1cf8e00); 41 stages in the final DEF; leads 0.953 to 1.168 ns at slow, 0.998 to 1.168 ns on max RC (``make grade122-reports``); the fault case fails as intended (aea66cd); the worst memory read in the record run has +0.449 ns (``u_tap0.u_macro/A_DOUT[17]``)
   * - SG-6
     - Register file's region: at 80% of the band's height the final global route overflowed on 6 gcell edges at the top corners of TAP5 and TAP6, where the pocket above MICH meets the band below the region. Overflow left at the end of global routing can turn into detours or unrouted shorts in detailed routing.
     - moderate
     - The region spans 75% of the band's height (``ORF_HEIGHT_SHARE=0.75``), which routes both corners. One gcell edge inside the region, on a TopMetal1 strap column at (2,016.0 to 2,023.2, 892.8 to 900.0) um, stays one horizontal track over the adjusted capacity and is listed in signoff/pending with the other attempts (routability target 0.9: 5 edges, corner keep-outs: 9, density 0.66: 12, 100 rounds: 6, region density 0.52 to 0.54: 2 to 22).
     - Final global route and detailed route of ``make grade122-layout``; sign-off ``routing`` and ``drc``.
     - open: 1 gcell edge one track over, listed in signoff/pending; detailed routing ends with 0 violations, and sign-off's ``routing`` (0 opens, 0 shorts, 0 violations) and ``drc`` pass in the record run

   * - LP-1
     - Gates that stop clocks which beats and packets use between passes: a gate on the ingress, sequencer or egress registers, or a branch gate above leaf gates, that is closed in a cycle in which a register below it would have changed drops a beat, a packet field or a reply word, and a header queued behind a configuration or a READBACK can meet a stale register.
     - serious
     - No branch gate. Each new leaf gate's enable is its registers' own load condition; the request copies and the write entries, which had none, load whenever their next value differs from the held one. The ingress and egress control (state, valid flags, ``s_axis_tready``, ``m_axis_tvalid``) stays on the free clock.
     - Every bench test at 16 and 8 lanes (workload, queued_config, readback_frame, back_to_back, reset among them) on release 1.2's sources and on the patched ones, compared at every port in every cycle (``make lp-port-trace``) and at every gated register by name (``make lp-register-trace``); ``make lp-port-trace-fault``; the bench with coverage and mutants (``make lp-signoff-bench``); after the record run, the proof that the patched RTL equals release 1.2's in mode func, module by module and at the top (``make lp-gate-equiv``, with ``make lp-gate-equiv-fault``).
     - pass: 24 of 24 runs equal at the ports and 12 of 12 at the registers; the fault (the egress data gate without a new header's term) differs at cycle 21,581 of workload; bench 15 of 15, coverage 3 of 3 (``make lp-signoff-bench``). The first register trace found the request copies with a reset that release 1.2 did not have, one edge early; the reset was taken out. ``make lp-gate-equiv`` at 08f663b: 7 of 7 module runs equivalent and the top's wiring proved at 16 and 8 lanes; both faults found.
   * - LP-2
     - An event-opened ingress gate that deadlocks: a gate on ingress control opened only by an accepted beat stays shut while ``s_axis_tready`` is low, and ``s_axis_tready`` never rises again.
     - serious
     - The ingress's control flip-flops (state, ``s_axis_tready``, beat valid and last, index, mic flags) stay on the free clock; only its data registers are gated, by the accept, a register write or a count.
     - Bench ``workload`` and ``egress_hold`` in the port trace and in the bench of the record run.
     - pass: both equal at every port in every cycle to release 1.2 at 16 and 8 lanes; bench 15 of 15.
   * - LP-3
     - A power estimate that puts the power in the wrong place: counted from the RTL at about 21 fJ a clock edge, the free flip-flops came to 2.9 mW and the gated ones to 1.3 mW, which did not add up to the sequential group's 10.42 mW, so measures chosen on that count would aim at the wrong cells.
     - serious
     - The breakdown takes sign-off's own power per instance over the whole window, a busy and an idle stretch, joined to a walk of the clock network (``make lp-breakdown``). A quiet free scan flip-flop costs 42.7 fJ a cycle there, and the tree above the leaf gates 6.94 mW in every cycle.
     - runs/lp_breakdown.rst; sign-off's power on the routed layout before the whole run, and in the record run with the goal ``power_mw`` at most 19.2.
     - pass: estimate 19.17 mW for the chosen measures; 17.66 mW in the record run of 2832da4 (goal 19.2 mW), the tree above the gates 2.13 mW lower than release 1.2's.
   * - LP-4
     - A branch level that moves the insertion delay that the chip balances to (2.041 ns slow, 0.938 ns fast): gates added in front of flip-flops, or a deeper gated branch, change the tree's latency, and a host balanced to release 1.2 then meets a skew at the ports.
     - serious
     - The deepest gated branch (the pair sums of all eight slices under one gate, 1.23 ns deep) is split into a gate a slice (lowpower/2_rsw_gates.patch); the tree is balanced back by stages ahead of its root (``CTS_INSERTION_MIN``); ``make lp-insertion`` holds the mean register insertion delay within 0.1 ns of release 1.2's at both corners on sign-off's corner RC and the memory leads to 0.5 to 0.8 ns.
     - ``make lp-insertion`` in ``make lp-signoff``; ``make lp-insertion-fault`` (a mean moved by 0.2 ns and a missing figure must fail).
     - pass: 2.086 ns at slow (+0.045 ns) and 0.925 ns at fast (-0.013 ns), leads 0.507 to 0.652 ns (record run of 2832da4). The tree's latency moved by up to 0.3 ns between placements, and a layout between (6d2beef) read +0.171 ns at slow and failed; gates at their leaves brought that placement's tree 0.09 ns earlier (runs/lowpower.rst).
   * - LP-5
     - Tree and buffer measures that cost power or margin: a slew limit that lets the tree use fewer, weaker buffers slows every sink's edge (a scan flip-flop's clock pin costs more at a slow edge), and taking out buffers costs hold or slew margin.
     - moderate
     - No slew limit and no buffer removal: every sink's clock edge is under 70 ps at the typical corner in release 1.2, and hold and slew repair buffers take under 0.1 mW (runs/lp_breakdown.rst). A slew limit of 0.25 ns was tried at the tree only: 0.09 ns earlier and 36 ps more skew, not kept.
     - The clock slew figures of ``make lp-reports`` (reported as not made, since the constraints set no clock-path limit) and of sign-off's ``clocks``; the breakdown's figures.
     - pass: sign-off ``clocks`` 10 of 10, clock slew 56.4 ps at the typical corner (record run of 2832da4)

   * - LP-6
     - Found at the first whole sign-off: the spare flip-flops' gate had its enable tied low and only ``scan_en`` at its test enable. Sign-off's timer then stopped that clock in mode ``shift`` too, so the spare flip-flops launched nothing in either mode and the 208 scan-data inputs that they feed were timed in no mode (``constrained`` failed), while the flow's own timer propagated the clock in shift.
     - moderate
     - The gate's enable is ``scan_en`` as well (lowpower/1_rtl.patch); the spare flip-flops still run in shift alone.
     - Sign-off ``constrained`` on a copy of the layout with the pin reconnected, then in the record run of the changed RTL.
     - pass on the copy (19 of 19 items, 94,398 timed endpoints) and in the record run of 2832da4 (19 of 19). The spare branch then needed balancing, and no chain may start or end on a spare flip-flop (``make lp-check-views`` failed on scan_in[11] at 6d2beef); runs/lowpower.rst

Other points taken into the plan
================================

- SRAM input hold times reach 1.1 ns at the slow corner. The early SRAM clock branch covers
  about half; hold repair covers the rest.
- Starting utilization is defined on the scan-inserted netlist at global placement over the
  placeable area, so the frozen outline follows from a measured figure.
- The integration notes ask for rst_n to be asserted after scan test, and state the longest
  time that a packet header can be held.
