# anc_engine

anc_engine is the filtered-error (adjoint) LMS road-noise cancellation engine of the Carport-ANC
automotive audio SoC. Each 4 kHz control frame it takes 16 accelerometer references and 8
error-mic samples from a 32-bit AXI4-Stream, computes anti-noise for 8 speakers with 16 x 8
controller FIRs of 128 taps, filters the mic errors through 64-tap secondary-path models, and
adapts all 16,384 taps. It is one flat block on IHP SG13G2 with twelve SRAM macros and 16 MAC
lanes, clocked by `clk_core` at 110.592 MHz; release 2.0 is a speed grade of the same function at
122.88 MHz in the same slot, and release 3.0 a low-power layout of it at 110.592 MHz.

![Routed layout](runs/route_final.png)

Release 3.0: commit 45c36e4, the low-power layout, release 1.2's function with clock gates on its
free data registers and the spare flip-flops clocked in shift alone, laid out anew at 110.592 MHz
in release 1.2's outline and pins, at 17.66 mW against release 1.2's 23.26 mW (doc/plan.rst,
Low-power layout; runs/lp_breakdown.rst, runs/lowpower.rst, runs/release_3_0.rst). Release 2.0: commit d02b900, the 122.88 MHz speed grade, release 1.2's function laid out anew at 8.1380 ns in
release 1.2's outline and pins (doc/plan.rst, Speed grade; runs/grade122.rst,
runs/release_2_0.rst). Release 1.2: commit 1b5417f, release 1.1 with ECO 2, a metal-only change in which a READBACK
header waits while an earlier READBACK is on its way to the reply buffer, so that no reply
replaces another (doc/plan.rst, ECO 2; runs/eco2.rst, runs/release_1_2.rst). Release 1.1: commit
352cb27, release 1.0 with ECO 1, in which a committed frame with missing mic beats also clears
CTRL.adapt_en (doc/plan.rst, ECO 1; runs/release_1_1.rst). Release 1.0: commit 5f92e66
(runs/release.rst). RTL freeze: commit 83c84ea. Frozen outline: 4,520.16 x 1,417.50 um
(doc/plan.rst, Floorplan).

## Releases

| Release | What it is | Rebuilt by |
|---|---|---|
| 1.0 (5f92e66) | the block as taped out: `rtl/`, `constraints/`, `flow/` | `make final`; its DEF is held to `runs/release_1_0_def.sha256` |
| 1.1 (352cb27) | 1.0 with ECO 1: the mic-fault rule through one spare NOR2, five nets rerouted on Metal1 to Metal3 (Via1, Via2), every other mask unchanged; `scan_en` timed in mode `shift` | `make eco1-layout` (rebuilds 1.0, checks its digest, then the ECO stages); sources patched by `eco/eco1/*.patch` into `build/eco1/src`; its DEF is held to `runs/release_1_1_def.sha256` |
| 2.0 (d02b900) | the 122.88 MHz speed grade: release 1.2's RTL with its constraints at 8.1380 ns, a new layout with release 1.2's pins, outline and supply pins; `scan_en` buffered beside its pin | `make grade122-layout` (rebuilds 1.0, 1.1 and 1.2, checks the three digests, then lays the grade out in build/anc_engine_122m); sources patched by `grade122/*.patch` after ECO 1's and ECO 2's into `build/anc_engine_122m/src`; settings over `flow/config.mk` in `grade122/config.mk` |
| 3.0 (45c36e4) | the low-power layout: release 1.2's RTL with 51 clock gates added (`lowpower/*.patch`), its constraints, a new layout with release 1.2's pins, outline and supply pins | `make lp-layout` (rebuilds 1.0, 1.1 and 1.2, checks their digests, then lays the layout out in build/anc_engine_lp); sources patched by `lowpower/*.patch` after ECO 1's and ECO 2's into `build/anc_engine_lp/src`; settings over `flow/config.mk` in `lowpower/config.mk` |
| 1.2 (1b5417f) | 1.1 with ECO 2: a READBACK header waits for the reply on its way, through one spare MUX2; four nets changed on Metal1 to Metal3 (Via1, Via2), the masks that 1.1 changed, every other mask as in 1.0 | `make eco2-layout` (rebuilds 1.0 and 1.1, checks both digests, then the ECO 2 stages); sources patched by `eco/eco1/*.patch` and then `eco/eco2/*.patch` into `build/eco2/src` |

Release 1.0's sources stay as they were, so that make still rebuilds its database, and each ECO
patches a copy. ECO 1 lives in `eco/eco1/` and ECO 2 in `eco/eco2/`, each with its own sign-off
configuration (`signoff/anc_engine_eco1.toml`, `signoff/anc_engine_eco2.toml`) and a `[frozen]`
table against the rebuilt DEF of the release before it (doc/plan.rst, ECO 1 and ECO 2;
runs/eco1.rst, runs/eco2.rst). The speed grade lives in `grade122/`, with its configuration
`signoff/anc_engine_122m.toml`, whose `[frozen]` table holds its ports, pins, pin order and
outline to release 1.2's DEF (digest `runs/release_1_2_def.sha256`). Every shared flow script
takes the grade's changes as settings whose defaults keep releases 1.0 to 1.2 as they were. The
low-power layout lives in `lowpower/` in the same way, with `signoff/anc_engine_lp.toml`; its
flow settings keep releases 1.0 to 2.0 as they were, and release 2.0's DEF is held to the digest
of two clean builds (`runs/release_2_0_def.sha256`, `make release-2-0-digest`).

## Targets and results

Figures from the release run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
5f92e66 (`runs/release.rst`); they equal the record in `runs/signoff.csv` (`runs/signoff.rst`,
commit 24cba27, the same layout inputs) unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup | 110.592 MHz (9.0422 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.27 ns uncertainty | +0.545 ns, worst over modes `func` and `shift` and three corners |
| Hold | slow and fast corners, 50 ps uncertainty | +0.075 ns |
| Scan shift | 20 MHz, own mode, full scan | mode `shift` timed at every corner; 16 chains of 1,108 to 1,109 flip-flops flushed (`make scan-flush`) |
| Frame time (16 lanes) | under 5,000 cycles | 4,149 cycles (bench `test=workload`) |
| Anti-noise latency | at most 16,384/LANES + 40 = 1,064 cycles | 1,043 cycles (bench `test=workload`) |
| Ingress / egress port budgets | 3.6 ns / 4.1 ns | in the SDC, checked by sign-off `sdc` |
| Outline | about 3:1, the frozen die area of the limits | 4,520.16 x 1,417.50 um, 6,407,327 um2, 3.19:1 (sign-off `goals`) |
| Starting utilization | 62% | 61.8% at the freeze (rows come in 3.78 um steps; 62.2% is the next); 61.9% since the rows on the long edges were taken out; the spare cells add 0.95 points after it (doc/plan.rst) |
| Cells | about 105,000 placed | 114,057 placed cells (fill excluded), 185 groups of spare cells among them; 91,225 after synthesis |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` |
| Static IR drop | at most 3% per rail | VDD 1.86 mV (0.155%), VSS 1.43 mV (0.12%), from feed points at assumed TopMetal2 crossings, 100 um pitch |
| Register file | one region, single-cycle read and write paths | 256,288 um2 of cells in a 448,883 um2 region; worst read-port slack +4.771 ns at slow on maximum RC (+5.049 ns on the flow's nominal extraction) (`make reports`) |
| Memory clock lead | 0.5 to 0.8 ns ahead of the capture registers | 0.625 to 0.714 ns at slow on maximum RC (0.551 to 0.643 ns nominal); memory pins within 0.041 ns (`make reports`) |
| Global route | no overflow before detailed route | 0 gcell edges over the adjusted capacity (`make final`, `5_grt.log`) |
| DRC, LVS | clean | DRC markers: 0 (kit's main rules); LVS clean; 0 markers with the kit's extra rules too, run by hand (runs/drc_extra.rst) |
| Hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC | a Liberty model per mode and corner; 45 of 45 items of `make check-views`; every port's model within 10 ps or 2% of flat timing (`make views-correlation`, runs/views.rst) |

ECO 1 (release 1.1) against release 1.0, from the release run of 352cb27 (runs/release_1_1.rst),
which gave the figures of the record run (runs/eco1.rst), and the ECO's own checks at commit
b40d562:

| Target | ECO 1 | Release 1.0 |
|---|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off `frozen`) | - |
| Nets rerouted | 5, the patch's own | - |
| Masks changed | Metal1, Via1, Metal2, Via2, Metal3; the base layers and Via3 to TopMetal1 unchanged | - |
| Setup, hold | +0.545 ns, +0.075 ns | +0.545 ns, +0.075 ns |
| Patch paths | setup +2.064 ns at slow, hold +0.430 ns at fast (`make eco1-patch-timing`) | - |
| `scan_en` in mode `shift` | timed: setup +25.538 ns at slow, hold +0.546 ns at fast, 18,114 endpoints, 17 levels (`make eco1-scan-enable`) | held by case analysis, untimed |
| Spare cells | 1 NOR2 of group `spare_130` used, 184 groups untouched | 185 groups |
| Pin table | equal to release 1.0 (`make eco1-pin-table`) | doc/pin_table.rst |
| Frame time, latency | 4,149 and 1,043 cycles (bench `test=workload`) | 4,149 and 1,043 cycles |

ECO 2 (release 1.2) against release 1.1, from the record run of ECO 2's sign-off (runs/eco2.rst),
which the release run of 1b5417f repeated (runs/release_1_2.rst), and the ECO's own checks at
commits 22d88aa and f3b48d2:

| Target | ECO 2 | Release 1.1 |
|---|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off `frozen`, against 1.1 and against 1.0) | 0, 0, 0, 0 |
| Nets rerouted | 4 against 1.1, 9 against 1.0 | 5 against 1.0 |
| Masks changed | Metal1, Via1, Metal2, Via2, Metal3, the same as 1.1; Via3 to TopMetal1 and the base layers as in 1.0 | Metal1, Via1, Metal2, Via2, Metal3 |
| Setup, hold | +0.545 ns, +0.075 ns | +0.545 ns, +0.075 ns |
| Reply clock-gate enables (slow) | word +3.999 ns, header +5.535 ns (`make eco2-patch-timing`) | +4.036 ns, +5.563 ns |
| `s_axis_tready` output budget (slow) | +3.795 ns | +3.795 ns |
| Paths whose wiring moved, hold (fast) | +0.228 ns and more | - |
| Spare cells | the MUX2 of group `spare_182` used; 183 groups untouched | 1 NOR2 of `spare_130` |
| READBACK pairs | every reply sent once, in order (bench test `readback_pair`) | a second READBACK can replace a reply |
| Frame time, latency | 4,149 and 1,043 cycles | 4,149 and 1,043 cycles |
| Pin table | equal to release 1.0 (`make eco2-pin-table`) | equal to release 1.0 |

The speed grade (release 2.0) against release 1.2, from the record run of its sign-off at
commit 18b94fd (runs/grade122.rst) and ECO 2's record run:

| Target | Specification | Speed grade | Release 1.2 |
|---|---|---|---|
| Clock, setup | 122.88 MHz (8.1380 ns) for the grade, 110.592 MHz (9.0422 ns) for 1.2, at slow with 5% OCV and 0.27 ns uncertainty | +0.082 ns | +0.545 ns |
| Hold | slow and fast corners, 50 ps uncertainty | +0.075 ns | +0.075 ns |
| Frame time (16 lanes) | under 5,000 cycles (4,199 by the bench's header hold) | 4,149 cycles | 4,149 cycles |
| Anti-noise latency | at most 1,064 cycles | 1,043 cycles (8.488 us) | 1,043 cycles (9.431 us) |
| Static IR drop | at most 3% per rail | VDD 0.160%, VSS 0.142% | VDD 0.155%, VSS 0.12% |
| Power | none; at the bench's workload | 26.27 mW (a frame every 27,648 cycles, 4.44 kHz, so above the 4 kHz figure) | 23.26 mW |
| Cells, cell area | about 105,000 placed | 116,458 placed (fill excluded), 2,082,400 um2 | 114,057, 2,060,820 um2 |
| Outline, pins | release 1.2's slot | equal (sign-off `frozen`; `make grade122-pin-table`) | - |
| Memory clock lead | read paths need 0.49 ns or more at 8.138 ns | 0.998 to 1.168 ns at slow on maximum RC (window 0.80 to 1.20 ns, `make grade122-reports`) | 0.625 to 0.714 ns |
| Global route | no overflow before detailed route | 1 gcell edge one track over, listed; detailed route 0 violations | 0 |
| `scan_en` in the shift models | within 10 ps or 2% of flat timing | within, `scan_en` buffered beside its pin (`make grade122-views-correlation`) | 84.8 ps over, listed |

The low-power layout (release 3.0) against release 1.2, from the record run of its sign-off at
commit 2832da4 (`make lp-signoff SIGNOFF_FLAGS=--record`, runs/lowpower.rst), whose figures the
release run of 45c36e4 gave again (runs/release_3_0.rst), and ECO 2's record run:

| Target | Specification | Low-power layout | Release 1.2 |
|---|---|---|---|
| Power | 20.9 mW or less (10% below 1.2); goal 19.2 mW, the breakdown's estimate for the measures chosen | 17.66 mW (clock network 6.88, sequential 6.67, combinational 2.80, memories 1.31) | 23.26 mW (8.75, 10.42, 2.78, 1.31) |
| Clock, setup | 110.592 MHz at slow with 5% OCV and 0.27 ns uncertainty | +0.436 ns | +0.545 ns |
| Hold | slow and fast corners, 50 ps uncertainty | +0.045 ns | +0.075 ns |
| Frame time, latency | under 5,000 (4,199 by the bench) and at most 1,064 cycles | 4,149 and 1,043 cycles | 4,149 and 1,043 cycles |
| Interface | release 1.2's acceptance and reply timing, cycle for cycle | every port equal in every cycle of 24 bench runs (`make lp-port-trace`); the RTL proved equal to 1.2's in mode func at 16 and 8 lanes (`make lp-gate-equiv`) | - |
| Insertion delay the chip balances to | within 0.1 ns of 1.2's at both corners | 2.086 ns slow, 0.925 ns fast (`make lp-insertion`) | 2.041 ns, 0.938 ns |
| Memory clock lead | 0.5 to 0.8 ns at slow | 0.507 to 0.652 ns | 0.625 to 0.714 ns |
| Static IR drop | at most 3% per rail | 0.180% | VDD 0.155%, VSS 0.12% |
| Cells | about 105,000 placed | 114,277 placed, 2,071,511 um2 | 114,057, 2,060,820 um2 |
| Outline, pins | release 1.2's slot | equal (sign-off `frozen`; `make lp-pin-table`) | - |
| Global route | no overflow before detailed route | 2 gcell edges one track over, listed; detailed route 0 violations | 0 |

## Status

**SIGNOFF PASS**, release 3.0 at commit 45c36e4: `make signoff SIGNOFF_FLAGS=--release` on a
clean clone with an empty HOME signed off all five configurations in 215 minutes
(runs/release_3_0.rst): release 1.0 (30 checks), ECO 1 and ECO 2 (31 each, with the open project
checks below, as at 1.2), the speed grade (31 checks, all 15 project checks passed) and the
low-power layout (`signoff/anc_engine_lp.toml`, 31 checks, among them `frozen` against release
1.2's DEF with its ports, pins, pin order and outline unchanged, `goals` with power at most
19.2 mW, and `record`; all 21 of its project checks passed). The DEFs of 1.0, 1.1, 1.2 and 2.0
held to their digests, and the low-power DEF equals the record run's
(`runs/release_3_0_def.sha256`). Commits after 45c36e4 change no layout or sign-off input: the
proof that the low-power RTL equals release 1.2's in mode func (`make lp-gate-equiv`) and the
kit's extra DRC rules on the low-power layout by hand.

Release 2.0 at commit d02b900: `make signoff SIGNOFF_FLAGS=--release` on a
clean clone signed off all four configurations in 150 minutes (runs/release_2_0.rst): release
1.0 (30 checks), ECO 1 and ECO 2 (31 each, with the open project checks below, as at 1.2) and
the speed grade (`signoff/anc_engine_122m.toml`, 31 checks, among them `frozen` against release
1.2's DEF with 0 changes to ports, pins, pin order and outline; all 15 of its project checks
passed). The speed grade is signed off at 122.88 MHz. CI's dry run of a later commit found that
the grade's listed overflow row also loosened release 1.0's final-DEF gate (`check-flow-faults`);
commit 016125e gives each configuration its own key for that row, and changes no layout or
sign-off input (runs/ci.rst).

Release 1.2 at commit 1b5417f: `make signoff SIGNOFF_FLAGS=--release` on a
clean clone signed off all three configurations in 125 minutes (runs/release_1_2.rst). Release
1.0 (`signoff/anc_engine.toml`) passed all 30 checks that apply and every project check. ECO 1
(`signoff/anc_engine_eco1.toml`) and ECO 2 (`signoff/anc_engine_eco2.toml`) each passed all 31
checks that apply, among them `frozen` (no cell added, removed, resized or moved; 5 nets rerouted
against 1.0 and 4 against 1.1; Via3 to TopMetal1 unchanged), `equiv` and `rtl` against their
patched RTL, and the record check. Of the project checks, ECO 1 passed 16 and has 2 open, ECO 2
passed 19 and has 1 open, the rows of `signoff/pending` below. Release 1.1 was signed off at
commit 352cb27 (runs/release_1_1.rst) and release 1.0 alone at commit 5f92e66
(runs/release.rst). The records are in `runs/signoff.csv`. CI runs the project checks and their
faults at every landing.

Open items and limits of what was checked:

- READBACK, releases 1.0 and 1.1: a second register READBACK accepted while the egress is busy
  replaces the first reply, because `s_axis_tready` returns before that reply reaches the reply
  buffer (bench test `readback_pair`, `make eco1-readback-pair`; runs/eco1_bench.rst). With those
  releases the host must send one READBACK at a time (doc/integration.rst, Streams). Release 1.2
  closes it (ECO 2; `make eco2-readback-pair` passes), and the row stays in `signoff/pending` for
  1.0 and 1.1.
- `scan_en` in the shift models of ECO 1 and ECO 2: its hold slack is 84.8 ps (slow) and 53.9 ps
  (fast) above flat timing, beyond the tolerance of `make eco1-views-correlation` and `make
  eco2-views-correlation`, since its 2.1 mm port net has no buffer and the model puts it into the
  pin. A buffer would be a new cell and the port net runs on Metal4 and Metal5, which both ECOs
  keep; flat timing meets hold by +0.546 ns (runs/scan_enable.rst).
- ECO 2 after a register READBACK: a header of another type first offered two cycles after the
  READBACK is taken one cycle later than in release 1.1, as the interface document states; tests
  whose egress ready is drawn every cycle part from 1.1 after such a header (`backpressure`: 29
  adapting frames under 1.1, 40 under 1.2, runs/eco2_bench.rst).
- The kit's extra DRC rules and the density rules are not part of the sign-off configuration
  (`[decks] extra_rules = false`, as a release of over 10,000 cells runs). Run by hand with the
  extra rules, `signoff run --only drc` found no marker on release 1.0's layout (24cba27,
  6,912 s), on that of b8800cc, nor on ECO 1's (6,865 s); one rule (Act.c over the band's merged
  diffusion, which the SRAMs' memory layer brings about) takes most of that time
  (runs/drc_extra.rst). The density rules, run by hand on the layouts of release 1.0 and ECO 1
  with `[decks] density = true` (`signoff run --only drc`, 2,262 s and 3,353 s), fail on both:
  the block draws no metal or diffusion fill, and every minimum global density but GatPoly's is
  missed (Activ 32.2%, Metal1 31.2%, Metal2 21.1%, Metal5 15.0%, TopMetal1 9.2%, TopMetal2 0%,
  against 35% and 25%), as are the 800 um windows of Metal2 to Metal5 (33, 21, 27 and 32 of 33
  below 25%). The main rules found no marker in those runs. Fill is a change of the released layout and was not made; the
  integration notes ask the chip's fill to cover the block (runs/drc_density.rst).
- The header cycles that the interface document gives after a FRAME that does not adapt, a
  CLEAR, a READBACK and a packet that starts no pass, and the cycle in which anti-noise meets the
  egress, were measured at the ports of every release's RTL at 16 and 8 lanes by a probe that
  the repository does not keep; no bench test holds them (runs/interface_cycles.rst).
- The SRAM timing comes from the kit's Liberty views at each corner; the macros are black boxes
  in DRC and LVS.
- The `rtl` check rests on 20,000 random cycles for 544 of 56,005 compare points inside the lane
  multipliers; `make equiv` and `make eco1-equiv` prove the layout netlists equal to their RTL in
  full.
- Seven mutants survive the bench (3 of 30 over all modules, 4 of 20 in control logic, within
  the bars), the same in ECO 1. Each is proved equal to the RTL at the ports of its proof top,
  from an all-zero start and at 16 lanes: six by `make mutant-proofs` (a CI step) and survivor 14
  by `make mutant-proofs-14` (about 14 minutes, not in CI). The proofs of survivors 10 and 14
  come in two parts, joined by reading the RTL (`doc/verification.rst`,
  `runs/mutant_proofs.rst`). These proofs were run on the release RTL; ECO 1's patch does not
  touch their lines. ECO 1's own surviving mutant (the write placed after the clear) is proved
  equal by `make eco1-mutant-proofs`.
- Static IR drop is measured from feed points at the chip's assumed TopMetal2 crossings
  (`signoff/anc_engine.power.toml`, written by `flow/power_sources.tcl`); the chip's own grid
  above them is not included.
- The project's corner figures use its own extraction made as sign-off's (capacitance times 1.12
  and 0.88, runs/corner_parasitics.rst); the constraints set no clock-path slew limit, so the
  project's clock slew check is not made.
- The timing models were held to flat timing at the SDC's driver and load only. Release 1.0's
  models have no arcs for `scan_en` and `test_mode`; ECO 1's shift models have `scan_en` arcs
  (runs/views.rst, runs/scan_enable.rst).
- The patch nets of ECO 1 and ECO 2 near the clock nets were routed at the LEF's spacing, not at
  the clock nets' non-default spacing, since the scratch session holds every other net as plain
  special wiring (runs/eco1.rst, runs/eco2.rst). ECO 2's branches join their nets at the nearest
  Metal2 or Metal3 segment of at least 1 um; the router's own check in that session counts
  markers on the shapes that it splits off one net, which `eco/eco2/route_markers.py` sorts out,
  and sign-off's DRC judges the spliced layout (0 markers).
- The kit's extra rules, run by hand on ECO 2's layout (release 1.2), found no marker (6,356 s,
  runs/drc_extra.rst); its density rules were not run on it, since it changes about 40 um of
  wire on Metal1 to Metal3 against release 1.1. On the speed grade's layout the extra rules
  found no marker (7,317 s, runs/drc_extra.rst) and the density rules fail as on release 1.0
  (119 markers, no fill; runs/drc_density.rst).
- Speed grade: its final global route keeps one gcell edge one horizontal track over the adjusted
  capacity, inside the register file's region on a TopMetal1 strap column (`signoff/pending`,
  row `grade122-global-route-overflow`); detailed routing of it ends with no violation and sign-off's DRC
  finds no marker. Fourteen attempts at global route are recorded (runs/grade122.rst); the
  region's horizontal tracks at the straps' stacked vias bind.
- Low-power layout: its final global route keeps 2 gcell edges one horizontal track over the
  adjusted capacity at the top of the band under the clock port's channel (`signoff/pending`, row
  `lp-global-route-overflow`); detailed routing ends with no violation and sign-off's DRC finds no
  marker. Its hold slack is +0.045 ns at fast, and its tree's latency moved by up to 0.3 ns between
  placements that differed in one pin, so a later change to its RTL or settings must be held to
  `make lp-insertion` again (runs/lowpower.rst). The kit's extra DRC rules, run by hand, found no
  marker on it (6,720 s, runs/drc_extra.rst); its density rules fail for want of fill as on
  release 1.0 (119 markers, runs/drc_density.rst).
- Speed grade: `m_axis_tready` into the egress data registers is its worst setup path
  (+0.082 ns), and the release of `rst_n` meets its bound of half the period by +0.124 ns at
  slow. The bound and the models' arc on `rst_n` time the release at the synchronizer's recovery
  check, and the assertion has no timing requirement. A release that reaches the pin within
  2.222 ns of a `clk_core` edge at slow takes the engine out of reset on the second edge after it,
  and a later one may take one edge more (doc/integration.rst).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the tools' check, the model's tests and the patched sources of ECO 1, ECO 2, the speed
grade and the low-power layout, then six groups side by side, each in its own build folders and
each in order: the release bench, ECO 1's bench, ECO 2's bench, the speed grade's bench, the
low-power bench, and the layout with every check on it (tests/ci.sh; the lines are printed group
by group once all have ended). Coverage and mutants of ECO 1 and ECO 2, whose RTL is frozen, are
made by `make signoff` and not in CI (runs/ci.rst, CI at 2.0). A dry run on a clean clone of
cba80af with an empty HOME, on an idle machine, passed 76 of 76 steps in 1,484 s (25 minutes),
writing 16.7 GB under build/ (runs/ci.rst); with the low-power proof's two steps, a dry run of
d826112 passed 78 of 78 in 2,861 s (48 minutes), every step slower on the machine that day. At 2.0 a dry run on a clean clone of 851664f passed 65
of 65 steps in 1,191 s (20 minutes), writing 14.1 GB. Before the speed grade, dry runs passed 56 of 56 steps in
1,575 s (26 minutes, 02b71c0) and 1,864 s (31 minutes, eb23663, every step slower, cause not
found), each writing 12.1 GB under build/ (runs/ci.rst); with ECO 1 alone the steps took 23
minutes. Each failing step names the disk space left. The steps: the model's tests; the bench
through sign-off (`lock,design,bench,coverage,mutants`); the bench at LANES = 8; the proofs of the
mutant survivors; synthesis and the early sign-off on its netlist; placement, the early sign-off on
the placed design, the floorplan check and its faults; the layout through detailed routing, fill
and GDS, with the routed slack held to `signoff/pending`, and the flow's gates on their faults; the
hand-off views, their check, their correlation with flat timing and the faults of each; the pin
table's faults; ECO 1 (its model tests, the bench through sign-off on the patched sources
(`lock,design,bench`), the adapting frames against release 1.0 and their fault, the mutants of the
new logic and the write-wins proof; then the release 1.0 DEF held to its digest, the ECO layout,
sign-off's `frozen`, the equivalence of the ECO netlist to the patched RTL, the patch's timing,
`scan_en` in mode `shift` and its faults, the ECO views' check and the pin table with its fault);
ECO 2 (its model tests, `readback_pair`, the bench through sign-off on its patched sources
(`lock,design,bench`), the adapting frames against release 1.1 and their faults, the mutants of the
new logic and the survivor's proof; then the release 1.1 DEF held to its digest, the ECO 2 layout,
the route-marker sort's fault, `frozen` against 1.1 and against 1.0, equivalence, the patch's
timing, the views' check and the pin table); the speed grade (its bench through sign-off with
coverage and mutants; then its layout on release 1.2's DEF, the routed slack, the early sign-off,
the floorplan check and its faults, equivalence and the path-class script's fault, and release
2.0's DEF held to its digest); the low-power layout (its bench through sign-off with coverage and
mutants; then its layout, the routed slack, the early sign-off, the floorplan check and its
faults, equivalence, and the faults of the insertion check and of the port trace; its RTL proved
equal to release 1.2's in mode func, module by module and at the top, with the proof's faults);
then the scan flush, the four-state runs and the equivalence of the layout netlist to the RTL. It
ends with a line `ci: N passed, N failed, G GB free in build/`, and fails unless all 78 steps ran
and passed (the two proof steps joined after the last dry run of 76).

Other targets: `make synth`, `make place`, `make final` (GDS), `make parasitics` (SPEF at
sign-off's two RC corners), `make reports` (register file, clock tree and memory leads at both
corners), `make views` (every hand-off file with its manifest in build/anc_engine/views/: GDS,
LEF, a Liberty model per mode and corner, netlist, SPEF per corner, SDC per mode), `make
check-views`, `make views-correlation`, `make pin-table` (doc/pin_table.rst), `make signoff`
(the whole sign-off, then every project check; `SIGNOFF_FLAGS=--release` for a release,
`SIGNOFF_FLAGS=--record` to write the record), `make model-test`, `make lanes8`, `make mutant-proofs`, `make mutant-proofs-14`.

ECO 2 (`eco/eco2/eco.mk`, `eco/eco2/bench.mk`): `make eco2-src` (patched sources in
build/eco2/src), `make eco2-synth`, `make eco2-layout` (releases 1.0 and 1.1 rebuilt and held to
their digests, the spare connected, stubs removed, the new net and the branches routed and
spliced; DEF and GDS in build/eco2/final), `make eco2-picture`, `make eco2-frozen`, `make
eco2-frozen-1-0`, `make eco2-views`, `make eco2-check-views`, `make eco2-views-correlation`,
`make eco2-pin-table`, `make eco2-scan-enable`, `make eco2-patch-timing`, `make eco2-equiv`,
`make eco2-readback-pair`, `make eco2-adapting-frames`, `make eco2-new-logic-mutants`, and `make
eco2-signoff`, which `make signoff` runs after ECO 1's.

ECO 1 (`eco/eco1/eco.mk`): `make eco1-src` (patched sources in build/eco1/src), `make
eco1-synth`, `make eco1-layout` (release 1.0 rebuilt and held to its digest, the spare cell
connected, the patch nets routed and spliced; DEF and GDS in build/eco1/final), `make
eco1-picture`, `make eco1-views` (build/eco1/views), `make eco1-check-views`, `make
eco1-views-correlation`, `make eco1-pin-table`, `make eco1-scan-enable`, `make
eco1-patch-timing`, `make eco1-equiv`, `make eco1-adapting-frames`, `make eco1-readback-pair` (a
listed miss), and `make eco1-signoff`, which `make signoff` runs after the release's own.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench with its own reference (twelve runs) |
| `model/` | bit-exact reference model (Python) and its tests |
| `constraints/` | SDC per mode: `func.sdc`, `shift.sdc` |
| `eco/eco1/` | ECO 1: patches of RTL, bench, model, interface and shift constraints; its layout stages and checks (`eco/eco1/eco.mk`) |
| `eco/eco2/` | ECO 2: patches of RTL, bench, model and interface on top of ECO 1's; its layout stages (stub removal, branch route, splice) and checks (`eco/eco2/eco.mk`, `eco/eco2/bench.mk`) |
| `flow/` | layout scripts, one per stage, and their settings (`flow/config.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; their versions |
| `signoff/` | sign-off configuration, the specification's limits and the feed points |
| `doc/` | plan, interface, integration notes, design review, verification (mutant survivors) |
| `runs/` | run records, the run table, cell counts and layout pictures |
| `tests/` | CI steps, project checks, test cases, the 8-lane bench script and the mutant proofs (`tests/formal/`) |

## Tools the project needs

- `signoff`, the project's sign-off command (`signoff run signoff/anc_engine.toml`).
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.
- OpenROAD (pictures), KLayout (GDS), Verilator, Python 3, Yosys with read_slang, its ABC and
  its Python (mutant proofs, the low-power top's wiring proof), patch, and the IHP SG13G2 kit in
  `$PDK_ROOT/ihp-sg13g2` with the flow platform's views in `$FLOW_HOME/platforms/ihp-sg13g2`.
