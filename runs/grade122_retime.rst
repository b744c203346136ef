=============================
Release 1.2 timed at 8.138 ns
=============================

The speed grade at 122.88 MHz (doc/plan.rst, Speed grade) is laid out anew. Before its first
layout, release 1.2's routed layout was timed at the grade's period with the grade's constraints,
to find the classes of paths that the new layout must close. This is no sign-off of the grade:
only sign-off's timing checks ran, on release 1.2's cells and wires.

Run
===

::

    signoff run grade122/retime_1_2.toml --only timing --out build/anc_engine_122m/retime_1_2 -v

- Inputs: release 1.2's netlist, DEF and GDS (``build/eco2/synth/anc_engine.v``,
  ``build/eco2/final/anc_engine.def`` and ``.gds``; the DEF's sha256 42fe0ba9... is release
  1.2's recorded digest, runs/release_1_2_def.sha256), and the grade's constraints
  (``build/anc_engine_122m/src/constraints/func.sdc`` and ``shift.sdc``: release 1.2's, with
  ``set period 8.1380``, grade122/1_constraints.patch). Sign-off extracted the three corners
  itself.
- Working tree at commit 1235697 with the grade's files, which commit ca463bb holds.
  The run started at 00:38:51 UTC on 27 December (folder times) and took 306.78 s wall, peak
  1.96 GB (the log's last line); log in ``build/anc_engine_122m/retime_1_2.log``.

Verdict
=======

::

    FAIL  slack        41 of 42 items passed, 160 s
            fail setup/func/slow_1p08V_125C: -0.35959 ns (at least 0), u_hist.req_load$_DFF_PN0_/Q to u_tapwrite.gen_bank[0].u_low_gate.u_cell/GATE; 15 of 36554 endpoints miss, by 1.098 ns in all
            pass output_setup/func/slow_1p08V_125C: 1.9184 ns (at least 0), u_tap4.dout[31]$_DFF_P_/Q to scan_out[1]
            pass recovery/func/slow_1p08V_125C: 1.1216 ns (at least 0), rst_n to u_sync.stage2$_DFF_PN0_/RESET_B
            pass hold/func/slow_1p08V_125C: 0.21165 ns (at least 0), u_orf.gen_entry[8].entry_q[20]$_DFF_P_/Q_N to u_orf.gen_read[3].read_q[30]$_DFF_P_/SCD
            pass hold/func/fast_1p32V_m40C: 0.075334 ns (at least 0), u_orf.gen_entry[18].entry_q[27]$_DFF_P_/Q_N to u_orf.gen_read[1].select_q[1]$_DFF_P_/SCD
            pass setup/func/typ_1p20V_25C: 1.9609 ns (at least 0), m_axis_tready to u_egr.m_axis_tdata[18]$_DFFE_PN0P_/D
            pass setup/shift/slow_1p08V_125C: 25.483 ns (at least 0), scan_en to u_orf.gen_entry[29].u_entry_gate.u_cell/SCE
    SIGNOFF FAIL retime_1_2 (not signed off): 7 passed; failed: slack; not run: lock, design, ...

``electrical``, ``parasitics``, ``corners``, ``exceptions``, ``constrained``, ``sdc`` and
``clocks`` passed. Of the slack item's 42 lines (one for each kind of check, mode and corner),
seven are quoted; only setup in mode func at the slow corner fails. Release 1.2's own sign-off read
+0.545 ns at 9.0422 ns on the same path: -0.35959 + 0.9042 = +0.54461.

Classes
=======

``make grade122-path-classes`` (grade122/checks.mk, 0.7 s) runs grade122/path_classes.py on the
retime's ``timing/func/slow_1p08V_125C/sta.tsv`` and, for the column at 1.2, on the same file of
ECO 2's record run (``build/signoff_eco2_record``, runs/eco2.rst, Whole sign-off: release 1.2's
layout at 9.0422 ns), and writes ``build/anc_engine_122m/path_classes.rst``. Slacks in ns, at the
slow corner, mode func; "< 0.3" counts the endpoints under the flow's setup repair margin.

=================================== ========= === ===== ========== =========== ==============================================================
Class                               Endpoints < 0 < 0.3 Slack (ns) At 1.2 (ns) Worst path
=================================== ========= === ===== ========== =========== ==============================================================
memory read, 1024x64                576       6   576   -0.062     +0.842      ``u_tap5.u_macro/A_DOUT[60]``
                                                                               to ``u_tap5.dout[60]$_DFF_P_/D``
memory read, 512x64                 128       0   0     +0.744     +1.648      ``u_refh0.u_macro/A_DOUT[54]``
                                                                               to ``u_refh0.dout[54]$_DFF_P_/D``
memory read, 256x32                 32        0   0     +2.008     +2.912      ``u_mich.u_macro/A_DOUT[28]``
                                                                               to ``u_mich.dout[28]$_DFF_P_/D``
memory input, 512x64                152       0   0     +3.247     +4.151      ``u_hist.refh_addr[6]$_DFFE_PN0P_/Q``
                                                                               to ``u_refh0.u_macro/A_ADDR[6]``
memory input, 1024x64               693       0   0     +4.545     +5.450      ``u_hist.tap_ren[7]$_DFF_PN0_/Q``
                                                                               to ``u_tap7.u_macro/A_REN``
memory input, 256x32                43        0   0     +4.568     +5.472      ``u_hist.mich_addr[0]$_DFFE_PN0P_/Q``
                                                                               to ``u_mich.u_macro/A_ADDR[0]``
clock-gate enable: tap-bank write   16        1   1     -0.360     +0.545      ``u_hist.req_load$_DFF_PN0_/Q``
                                                                               to ``u_tapwrite.gen_bank[0].u_low_gate.u_cell/GATE``
clock-gate enable: rsw, hist, egr   14        0   0     +1.530     +2.434      ``u_hist.phase[1]$_DFF_PN0_/Q``
                                                                               to ``u_hist.gen_refh_din[0].u_din_gate.u_cell/GATE``
clock-gate enable: lane operands    64        0   0     +1.664     +2.569      ``u_hist.upd_en$_DFF_PN0_/Q``
                                                                               to ``gen_lane[7].u_lane.u_w_gate.u_cell/GATE``
clock-gate enable: RF port          24        0   0     +2.404     +3.309      ``u_rsw.result_slot[0]$_DFF_PN0_/Q``
                                                                               to ``u_orf.gen_write[0].u_select_gate.u_cell/GATE``
clock-gate enable: RF entry         32        0   0     +4.261     +5.165      ``u_orf.gen_write[0].select_q[31]$_DFF_PN0_/Q``
                                                                               to ``u_orf.gen_entry[31].u_entry_gate.u_cell/GATE``
clock-gate enable: accumulator slot 128       0   0     +5.242     +6.147      ``gen_lane[13].u_lane.acc2$_DFF_PN0_/Q``
                                                                               to ``gen_lane[13].u_lane.gen_slot[4].u_slot_gate.u_cell/GATE``
clock-gate enable: memory capture   12        0   0     +5.733     +6.637      ``u_tap7.read_issued$_DFF_PN0_/Q``
                                                                               to ``u_tap7.u_capture_gate.u_cell/GATE``
clock-gate enable: lane pipeline    80        0   0     +6.089     +6.993      ``gen_lane[10].u_lane.acc2$_DFF_PN0_/Q``
                                                                               to ``gen_lane[10].u_lane.u_out_gate.u_cell/GATE``
register-file read                  522       0   0     +2.066     +2.970      ``u_orf.gen_read[7].select_q[30]$_DFF_P_/Q``
                                                                               to ``u_orf.gen_read[7].read_q[17]$_DFF_P_/D``
register-file write                 1,284     0   0     +1.168     +2.072      ``u_rsw.result_slot[0]$_DFF_PN0_/Q``
                                                                               to ``u_orf.gen_write[1].select_q[0]$_DFF_PN0_/D``
multiplier                          640       4   60    -0.154     +0.751      ``gen_lane[3].u_lane.a_op[1]$_DFF_P_/Q``
                                                                               to ``gen_lane[3].u_lane.product[38]$_DFF_P_/D``
accumulate                          7,680     0   81    +0.066     +0.970      ``gen_lane[6].u_lane.product[0]$_DFF_P_/Q``
                                                                               to ``gen_lane[6].u_lane.gen_slot[3].slot_q[31]$_DFF_P_/D``
reduction and rounding              847       1   53    -0.047     +0.857      ``gen_lane[5].u_lane.slot_out[0]$_DFF_P_/Q``
                                                                               to ``u_rsw.pair_sum[151]$_DFF_P_/D``
ports: m_axis_tready input          46        0   0     +0.758     +1.662      ``m_axis_tready``
                                                                               to ``u_egr.m_axis_tdata[18]$_DFFE_PN0P_/D``
ports: ingress inputs               36        0   0     +1.341     +2.245      ``s_axis_tvalid``
                                                                               to ``u_ing.s_axis_tready$_DFF_PN0_/D``
ports: rst_n (input)                1         0   0     +1.341     +1.793      ``rst_n``
                                                                               to ``u_sync.u_bypass/A1``
ports: scan_in                      16        0   0     +1.416     +2.049      ``scan_in[3]``
                                                                               to ``u_tapwrite.gen_bank[0].high_q[28]$_DFF_PN0_/SCD``
ports: scan_out                     16        0   0     +1.918     +2.551      ``u_tap4.dout[31]$_DFF_P_/Q``
                                                                               to ``scan_out[1]``
ports: egress outputs               34        0   0     +2.847     +3.751      ``u_egr.m_axis_tdata[24]$_DFFE_PN0P_/Q``
                                                                               to ``m_axis_tdata[24]``
ports: s_axis_tready output         1         0   0     +3.080     +3.985      ``u_ing.s_axis_tready$_DFF_PN0_/Q``
                                                                               to ``s_axis_tready``
scan stitch (Q to next SCD)         17,727    0   0     +4.203     +5.108      ``u_hist.coef_from_model$_DFF_PN0_/Q``
                                                                               to ``u_hist.coef_half$_DFF_PN0_/SCD``
u_hist to u_egr                     59        3   24    -0.085     +0.819      ``u_hist.reply_capture$_DFF_PN0_/Q``
                                                                               to ``u_egr.reply_word[27]$_DFF_P_/D``
u_hist to u_hist                    524       0   9     +0.049     +0.953      ``u_hist.count[5]$_DFF_PN0_/Q``
                                                                               to ``u_hist.tap_addr[9]$_DFFE_PN0P_/D``
u_hist to gen_lane[*]               1,276     0   21    +0.079     +0.983      ``u_hist.coef_from_model$_DFF_PN0_/Q``
                                                                               to ``gen_lane[4].u_lane.coef_pipe[28]$_DFF_P_/D``
u_ing to u_egr                      35        0   0     +0.350     +1.254      ``u_ing.beat_data[7]$_DFFE_PP_/Q``
                                                                               to ``u_egr.reply_word[12]$_DFF_P_/D``
gen_lane[*] to gen_lane[*]          2,688     0   0     +0.386     +1.290      ``gen_lane[13].u_lane.step[0]$_DFF_P_/Q``
                                                                               to ``gen_lane[13].u_lane.upd_result[0]$_DFF_P_/D``
u_ing to u_tapwrite                 219       0   0     +0.824     +1.728      ``u_ing.hold[20]$_DFFE_PP_/Q``
                                                                               to ``u_tapwrite.gen_bank[4].low_q[20]$_DFF_PN0_/D``
u_ing to u_ing                      173       0   0     +0.890     +1.794      ``u_ing.state[2]$_DFFE_PN0P_/Q``
                                                                               to ``u_ing.frames[15]$_DFF_PN0_/D``
u_ing to gen_lane[*]                176       0   0     +0.995     +1.899      ``u_ing.mu[1]$_DFFE_PN0P_/Q``
                                                                               to ``gen_lane[8].u_lane.mu_held[1]$_DFF_P_/D``
u_hist to u_tapwrite                293       0   0     +1.376     +2.280      ``u_hist.req_beat[10]$_DFF_P_/Q``
                                                                               to ``u_tapwrite.gen_bank[4].high_q[10]$_DFF_PN0_/D``
u_egr to u_ing                      16        0   0     +1.657     +2.561      ``u_egr.antinoise_drop$_DFF_PN0_/Q``
                                                                               to ``u_ing.egress_drops[15]$_DFF_PN0_/D``
u_ing to u_hist                     78        0   0     +1.949     +2.853      ``u_ing.beat_data[24]$_DFFE_PP_/Q``
                                                                               to ``u_hist.tapwrite_zero[6]$_DFF_PN1_/D``
u_tap* to u_egr                     1         0   0     +2.800     +3.705      ``u_tap7.dout[0]$_DFF_P_/Q``
                                                                               to ``u_egr.reply_word[0]$_DFF_P_/D``
u_tap* to gen_lane[*]               2         0   0     +3.461     +4.366      ``u_tap7.dout[56]$_DFF_P_/Q``
                                                                               to ``gen_lane[15].u_lane.coef_pipe[24]$_DFF_P_/D``
u_hist to u_tap*                    8         0   0     +5.337     +6.241      ``u_hist.tap_ren[4]$_DFF_PN0_/Q``
                                                                               to ``u_tap4.read_issued$_DFF_PN0_/D``
u_hist to u_model                   1         0   0     +6.021     +6.925      ``u_hist.model_men$_DFF_PN1_/Q``
                                                                               to ``u_model.read_issued$_DFF_PN0_/D``
u_sync to u_sync                    1         0   0     +6.313     +7.218      ``u_sync.stage1$_DFF_PN0_/Q``
                                                                               to ``u_sync.stage2$_DFF_PN0_/D``
u_hist to u_mich                    1         0   0     +6.735     +7.639      ``u_hist.mich_men$_DFF_PN1_/Q``
                                                                               to ``u_mich.read_issued$_DFF_PN0_/D``
u_hist to u_refh*                   2         0   0     +6.839     +7.743      ``u_hist.refh_men[0]$_DFF_PN1_/Q``
                                                                               to ``u_refh0.read_issued$_DFF_PN0_/D``
u_egr to u_egr                      208       0   0     +6.893     +7.798      ``u_egr.y_shift[98]$_DFF_P_/Q``
                                                                               to ``u_egr.anti_beats[98]$_DFF_P_/D``
all                                 36,605    15  825   -0.360     +0.545      (the worst class's path)
=================================== ========= === ===== ========== =========== ==============================================================

At 1.2, 36,572 endpoints have exactly 0.9042 ns more; the 33 others are ports whose budgets scale
with the period: the scan ports (30% of the period on the tester's side, 0.633 ns more) and
``rst_n`` (bounded to half the period, 0.452 ns more).

How an endpoint is classed, first rule that applies:

1. A port at either end: by port group (ingress inputs, ``s_axis_tready``, egress outputs,
   ``m_axis_tready``, ``scan_in``, ``scan_out``, ``rst_n``).
2. Endpoint an ``SCD`` pin: a scan stitch, the hop from one flip-flop to the next in its chain,
   which mode func times too. These are no path of the function, and classed by their endpoint
   they would mix with the multiplier and the accumulators.
3. Endpoint the ``GATE`` pin of an ``sg13g2_slgcp_1`` (by the file's cell rows): clock-gate
   enable, by the kind of gate (tap-bank write, accumulator slot, register-file entry or port,
   memory capture, lane operands ``coef``, ``a``, ``b``, ``w``, the lane's other gates, and those
   of ``u_rsw``, ``u_hist`` and ``u_egr``).
4. Startpoint a macro's ``A_DOUT`` or ``A_CLK``: memory read, by macro kind; the endpoint is its
   wrapper's ``dout`` register in every case.
5. Endpoint a macro pin: memory input, by macro kind.
6. Endpoint in ``u_orf``: register-file read (``gen_read``) or write (the rest); startpoint in
   ``u_orf``: register-file read.
7. Endpoint a lane's ``product``: multiplier. Endpoint a lane's ``slot_q``, ``slot_read`` or
   ``slot_out``: accumulate. Startpoint or endpoint in ``u_rsw``: reduction and rounding.
8. Otherwise the start and end units, the first level of the names, with ``gen_lane[*]``,
   ``u_tap*`` and ``u_refh*`` for the numbered ones.

The script stops with exit 1 and the line on a row that it cannot read: an unknown row kind, a
slack row without its seven fields, a check or flag it does not know, or a slack that is not a
number; also on a file without its end row, clock row or setup rows, and where the file's own
``worst max`` row is not the least max slack in it. ``make grade122-path-classes-fault`` runs it
on ``tests/cases/path_classes_bad.tsv``, whose eighth row lost its startpoint, and passed (0.2 s)::

    path_classes: tests/cases/path_classes_bad.tsv:8: cannot read: slack	max	setup	0	-0.062287	u_tap5.dout[60]$_DFF_P_/D

Failing classes
===============

Read from the retime's ``setup.rpt`` and from the reports of a timing session of our own on its
database (below). Each failing class is at most 0.36 ns short; the flow's repair had no reason to
touch any of them at 9.0422 ns, where all had over +0.54 ns.

- Clock-gate enable, tap-bank write: 1 endpoint, the worst of the run. From ``u_hist.req_load``
  (clock to Q 0.42 ns) a NAND2 and then six x1 gates, each driving a long net: NOR2 74 fF (0.80
  ns), NAND2 70 fF (1.02), INV 206 fF (1.39), INV 178 fF (1.59), INV 73 fF (1.00), OR3 104 fF
  (0.79), to ``GATE`` at 0.66 ns slew (setup 0.33 ns). The gate's clock pin arrives at 1.314 ns
  (early), 0.70 ns before the launching flip-flop's 2.018 ns (late): it sits two buffer levels
  above its 32 flip-flops. So the enable has 6.85 ns from its launching clock pin, against 7.49
  ns for the multiplier's flip-flop path below; it takes 7.21. The same gate's high half has
  +1.137 ns, the other 14 tap-bank gates +1.396 ns and more. The gate cell itself,
  ``sg13g2_slgcp_1``, is ``dont_use`` and ``dont_touch`` in its Liberty and comes in one size;
  the chain in front of it is ordinary logic that repair at 8.138 ns can size (at 200 fF and 0.3
  ns input slew the Liberty gives an inverter x1 1.06 ns and x4 0.40 ns).
- Multiplier: 4 endpoints, ``product[36]`` to ``[39]`` of lane 3; 60 endpoints in 15 lanes are
  under 0.3 ns (lane 5's worst +0.314). From ``a_op[1]`` an A221OI x1 driving 46 fF (0.72 ns,
  0.97 ns slew) and an inverter x1 driving 36 fF (0.59) start the 16 x 24 product, then about 40
  stages of 0.07 to 0.28 ns; 7.65 ns from clock pin to ``D``. The two weak stages are what repair
  sizes first.
- ``u_hist`` to ``u_egr``: 3 endpoints, ``reply_word[27]``, ``[28]`` and ``[50]``; 24 under 0.3
  ns. ``u_hist.reply_capture`` selects the readback word: an inverter x1 (53 fF), NOR2 x1 (87 fF,
  1.01 ns), NAND2 x1 (56 fF, 0.95), OR2, an inverter and eight buffers of 1 and 2 drive in a row,
  an A22OI x1 driving 94 fF (0.80), NAND4 and a buffer x1 driving 104 fF (0.63). Weak cells on
  long nets again.
- Memory read, 1024x64: 6 endpoints (``u_tap5.dout[60]`` to ``[63]``, ``u_model.dout[20]``,
  ``[22]``), and all 576 TAP and MODEL read bits are under 0.3 ns. ``u_tap5``'s clock pin at
  1.404 ns (late), ``A_DOUT[60]`` 7.700 ns later: the Liberty's 7.334 ns at 0.085 ns clock slew
  and 9.2 fF, times the late derate of 1.05 (the macro arc is derated like every cell), then a
  ``sg13g2_buf_1`` driving 41 fF of wire to the flip-flop (0.28 ns) and its setup of 0.39 ns at
  0.27 ns slew; the capture clock comes through ``u_tap5.u_capture_gate`` at 1.854 ns (early).
  720 of the 736 ``A_DOUT`` bits pass such a buffer, which repair puts on them for the macros'
  zero ``max_capacitance`` (route_signoff.rst), with 0.11 to 0.39 ns after the pin. No logic can
  be sized here: the memory clock's lead and the place of the capture flip-flop are the only
  margin (doc/plan.rst, Speed grade, Memory reads and the clock lead).
- Reduction and rounding: 1 endpoint, ``u_rsw.pair_sum[151]`` from ``gen_lane[5].slot_out[0]``;
  53 under 0.3 ns (34 pair sums, the others tree sums and the total). The pair sum is a 52-bit
  ripple carry of about 40 A21O and A21OI stages of 0.13 to 0.27 ns, ending in a NOR2 x1 driving
  34 fF (0.44 ns). Sizing gains the last tenths; the grade's synthesis at 8.138 ns may build a
  faster adder.

Under 0.3 ns without a failure: accumulate (81 endpoints, the 48-bit add from ``product`` into a
slot, worst +0.066 ns), ``u_hist`` to the lanes (21, ``coef_from_model`` to ``coef_pipe``,
+0.079) and within ``u_hist`` (9, ``count`` to ``tap_addr``, +0.049). Every other class has
+0.35 ns or more, the ports +0.758 ns or more (``m_axis_tready`` into the egress data registers).

Further reports on the retime's database
========================================

A timing session of our own read the retime's database, its slow SPEF and the grade's func.sdc
as its ``sta.tcl`` does (a copy with its fact writing left out, ``openroad -threads 4``, about 1
minute a session), and reported:

- ``report_checks -path_delay max -to`` the ``dout`` flip-flops of each memory, one path each
  (736 in all), ``-format full_clock_expanded``: the memory reads above, and the least lead that
  each memory needs (doc/plan.rst, Speed grade).
- the early and late clock arrival of each memory clock pin, each clock gate's clock pin and each
  register (``::clock_arrival::edges`` of sign-off's helper), and the flip-flops below each gate
  through its buffers (database connections): the leads and the clock gates' place in the tree
  in doc/plan.rst.
- ``report_checks`` to every clock gate's ``GATE`` pin, to each memory's input pins, and to
  ``u_rsw.pair_sum[151]``, ``gen_lane[6].u_lane.gen_slot[3].slot_q[31]`` and
  ``u_egr.m_axis_tdata[18]``.
- the worst path from each memory's capture flip-flops (``find_timing_paths -from``): +0.909 ns
  (TAP3's word into ``u_egr.reply_word[41]``) and more, so clocking them later costs little.

The leads, as the flow measures them (mean late arrival of a memory's capture flip-flops less
the late arrival of its clock pin): 0.626 ns (TAP4) to 0.717 ns (MODEL), against 0.625 to 0.714
ns in release 1.0's ``make reports`` (README).

What was not checked
====================

- Only mode func at the slow corner is classed; the other corners (setup +1.961 ns typical,
  +2.616 ns fast) and mode shift (+25.483 ns) pass with wide margins. Hold is not classed: it does
  not depend on the period, and the new layout's own hold is what counts.
- The session's reports are not kept in the tree; their figures are quoted where they are used.
- The figures are release 1.2's cells and wires; the grade's own synthesis at 8.138 ns, tree and
  repair will move every path.
