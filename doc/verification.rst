=========================================
anc_engine verification: mutant survivors
=========================================

The sign-off (``signoff run signoff/anc_engine.toml``, checks ``coverage`` and ``mutants``) draws
mutants of the RTL and runs the twelve runs of the bench (``tb/anc_engine_tb.sv``) on each. A
mutant that no run fails is a survivor. This document lists the survivors of the run before
this change, what was added to the bench for each, and, where no input can make a mutant
visible at the ports, the RTL lines that mask it.

The bench already has twelve runs, the most that the sign-off allows, so the new stimulus and
checks are parts of existing runs. Expected values come from doc/interface.rst and from the
bench's reference (``tb/anc_reference_pkg.sv``).

Result
======

Run: ``signoff run signoff/anc_engine.toml -j 4 --only bench,coverage,mutants`` on the bench of
commit 290612d (RTL unchanged from the RTL freeze, 83c84ea).

- bench: all twelve runs pass; 19.2 s of simulation over the twelve runs (sum of Verilator's
  wall times in the run logs), against the sign-off's limit of 40 s.
- coverage: lines 100 % (1,024 of 1,024), branches 99.667 % (299 of 300).
- mutants, all: 27 of 30 caught (bar 26); control: 16 of 20 caught (bar 14).
- Survivors 11 and 110 are caught (by ``test=reset`` and ``test=back_to_back``). Survivors 10,
  14, 15, 91, 99, 106 and 111 pass all twelve runs, as below.

Survivors that the bench now catches
====================================

Survivor 11: reset bypass inverted in test mode
-----------------------------------------------

Change: ``rtl/sync_reset.sv`` line 24, ``rst_n`` inverted at pin ``A1`` of ``u_sync.u_bypass``.
With ``test_mode`` high the engine's reset becomes ``~rst_n``.

Specification: doc/interface.rst, section *Reset and clear*: with ``test_mode`` high the
synchronizer is bypassed. ``rst_n`` then resets the engine at once, and the engine leaves reset
when ``rst_n`` rises instead of on the second rising edge after it, so the first header is
accepted on edge 1,024 after the release instead of edge 1,026.

Check: run ``test=reset``, last section. With ``scan_en`` at 0, ``test_mode`` rises while the
engine is idle; a FRAME is sent and ``rst_n`` is pulled low for 2 cycles 200 cycles after its
commit, inside its FIR. The bench checks that ``s_axis_tready`` and ``m_axis_tvalid`` are low
while ``rst_n`` is low, that the first header is accepted on edge 1,024 and not before edge
1,023, that the registers and counters read back their reset values, and that a model load, a
tap load and two adapting frames give the reference's anti-noise and taps. ``test_mode`` then
returns to 0 and one more frame is checked.

Seen to fail: with the mutant on, the run fails (``frame 018e not committed``), since the
engine is held in reset as soon as ``test_mode`` rises. With the expected edge set to 1,026 (as
without the bypass) on the unmutated RTL, the run fails with ``s_axis_tready high in cycle 1024
after reset``.

Survivor 110: the clear leaves the reference history
----------------------------------------------------

Change: ``rtl/hist_sequencer.sv`` line 396, bit 0 of the case item ``PH_CLEAR`` inverted in the
logic of ``u_hist.refh_addr_d``. The clear then writes zero to one word of each reference
history memory only, 512 times, and the other words keep their samples.

Specification: doc/interface.rst, sections *CLEAR* and *Arithmetic*: a clear writes zero to
every history word, and history samples older than the first frame after a clear are 0.

Check: run ``test=back_to_back``. After 66 frames of random references, other traffic, a
``CLEAR`` and two frames, tap banks 0 and 7 (references 0, 1, 14 and 15, one in each history
memory) are loaded with random taps and one more frame is sent. Its anti-noise is compared
with the reference, which holds zeros in the history after the clear. Before this change the
run sent frames only into the zeroed taps, where the history does not show.

Seen to fail: with the mutant on, the run fails on the anti-noise of that frame (for example
``anti-noise of frame 0154 beat 0: f748f7a5, expected fea8ff91``).

Survivors that no input makes visible at the ports
==================================================

For each of these the sign-off's own proof did not conclude, so the mutant stays drawn as a
survivor. The reasoning below is from the RTL named; it was not checked by a formal tool of
the project.

Survivor 10: read capture of the mic history on every cycle without a write
---------------------------------------------------------------------------

Change: ``rtl/mem_sram256x32.sv`` line 43, ``men & ren`` stuck at 1 in ``u_mich.read_issued``,
so the capture register ``dout`` (line 56) takes ``macro_dout`` after every cycle without a
write instead of only after a read.

Why it is masked: the macro's ``A_DOUT`` changes only in a cycle with ``A_MEN`` and ``A_REN``
high (the kit's behavioural model of ``RM_IHPSG13_1P_256x32_c2_bm_bist``: ``dr_r`` is written
only on a read or on a write with ``A_REN`` high). The sequencer never raises ``mich_ren``
together with ``mich_wen`` (``rtl/hist_sequencer.sv`` lines 413 to 416, 497 to 499 and 700 to
705). Every read is captured in the same cycle with or without the mutant, and the extra
captures load the word that ``dout`` already holds. Before the first read after reset,
``dout`` is not used: port 0 of the register file takes ``mich_word`` only in the adjoint pass,
two positions after a read (``rtl/hist_sequencer.sv`` lines 502 to 507,
``rtl/orf_writestage.sv`` line 34). The mutant only clocks the capture register more often.

Tried: every run that adapts reads the mic history (``test=delay``, ``test=workload``,
``test=backpressure,seed=7`` and others); all pass with the mutant.

Survivor 14: reference write decoded in cycles without a beat
-------------------------------------------------------------

Change: ``rtl/ing_stream.sv`` line 233, ``beat_valid`` stuck at 1 in ``if (beat_valid)`` of
state ``ST_REF``, in the logic of ``ref_write``. ``ref_write`` is then ``index[0]`` in every
cycle of ``ST_REF``, beat or not.

Why it is masked: ``index`` is odd only between an even-numbered reference beat and the odd
one that follows it. An extra write in that gap writes the word {``beat_data``, ``hold``}, both
the even beat, to the history word that the odd beat then writes again with its own data
(``rtl/ing_stream.sv`` line 236, ``rtl/hist_sequencer.sv`` lines 693 to 698): ``ST_REF`` is left
only on an accepted beat (lines 237 to 255), and every beat with an odd index writes, dropped
frames included. All writes go to slot n + 1, which the FIR (slots n - 1 - k) and the update
(slots n - 64 - w) do not read; a dropped frame's slot is written in full by the next frame's
reference beats before its commit. The extra load of ``req_beat`` (``rtl/hist_sequencer.sv``
line 310) takes ``beat_data`` again, which has not changed in a cycle without a beat.

Tried: ``test=backpressure,seed=7`` puts 1 to 4 idle cycles before a quarter of all beats,
reference beats and dropped frames included; it passes with the mutant.

Survivor 15: FIR register-file write decoded from count 3
---------------------------------------------------------

Change: ``rtl/hist_sequencer.sv`` line 481, ``q >= 13'd2`` becomes ``q >= 13'd3``.

Why it is masked: the two differ only at q = 2, where ``rel`` (line 478) is 0 and ``word``
(line 480) is 0, so ``(word == 13'd3 || word == 13'd4)`` on the same line is false and the
condition is false either way, at 16 and at 8 lanes. The mutant changes no signal.

Survivor 91: ``upd3`` of lane 12 without reset
----------------------------------------------

Change: ``rtl/lane_mac.sv`` line 155, ``gen_lane[12].u_lane.upd3`` has no reset; it keeps taking
``upd2`` at each edge, also in reset.

Why it is masked: ``upd3`` only enables the load of ``upd_result`` (``rtl/lane_mac.sv`` lines
272 to 281). ``upd_result`` is read only by the tap write-data registers, when
``lane_load_low`` or ``lane_load_high`` is high (``rtl/rsw_tapwrite.sv`` lines 36 to 56), which
the sequencer raises at position 15 + 2v of the update (``rtl/hist_sequencer.sv`` lines 632
to 636), one cycle after ``upd3`` has loaded the result of lane word v. ``upd2`` is reset, so
``upd3`` is 0 from the first edge in reset, and any load out of the schedule is overwritten
before it is read.

Tried: ``test=reset`` resets the engine 2,500 cycles after a commit, inside the tap update;
it passes with the mutant.

Survivor 99: FIR register-file read decoded from count 0
--------------------------------------------------------

Change: ``rtl/hist_sequencer.sv`` line 430, ``q >= 13'd1`` becomes ``q >= 13'd0``, which always
holds.

Why it is masked: the two differ only at q = 0, where ``rel = q - 13'd1`` (line 429) is 8,191,
not below ``FIR_WORDS`` (1,024 at 16 lanes, 2,048 at 8), so the condition is false either way.
The mutant changes no signal.

Survivor 106: ``upd1`` of lane 4 stuck at 1
-------------------------------------------

Change: ``rtl/lane_mac.sv`` line 155, ``gen_lane[4].u_lane.upd1`` stuck at 1, so ``upd2`` and
``upd3`` are 1 in every cycle and the update stage (lines 254 to 258) and ``upd_result``
(line 280) load in every cycle.

Why it is masked: for lane word v the sequencer raises ``upd_en`` at position 11 + 2v; the
product is loaded at the end of position 12 + 2v, the stage at the end of 13 + 2v and
``upd_result`` at the end of 14 + 2v, and the tap write-data register takes it at the end of
position 15 + 2v (``rtl/hist_sequencer.sv`` lines 621 to 636). The value of ``upd_result`` in
position 15 + 2v comes from the stage loaded at the end of 13 + 2v, the same load with or
without the mutant. The extra loads pair the product of word v with the tap of word v + 1 and
reach ``upd_result`` in position 16 + 2v, where it is not read, and the regular load at the end
of 16 + 2v replaces it. The spacing is two cycles at 16 and at 8 lanes.

Tried: every adapting run (``test=delay`` checks single taps after each update,
``test=saturation``, ``test=workload``); all pass with the mutant.

Survivor 111: ``beat_valid`` without reset
------------------------------------------

Change: ``rtl/ing_stream.sv`` line 104, ``u_ing.beat_valid`` has no reset; it keeps taking
``accept`` at each edge, also in reset.

Why it is masked: ``s_axis_tready`` is reset (line 133), so ``accept`` (line 102) is 0 in
reset and ``beat_valid`` is 0 after the first edge in reset. With ``test_mode`` low the
synchronizer holds the engine's reset low up to the second edge after ``rst_n`` rises
(``rtl/sync_reset.sv`` lines 12 to 20), so such an edge always comes. With ``test_mode`` high
only a pulse of ``rst_n`` without a clock edge would show the mutant, and doc/interface.rst,
*Reset and clear*, does not support a pulse shorter than 2 cycles with the clock running.

Tried: ``test=reset`` resets the engine four times in mid-traffic, one of them in test mode;
it passes with the mutant.
