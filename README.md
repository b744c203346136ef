# anc_engine

anc_engine is the filtered-error (adjoint) LMS road-noise cancellation engine of the Carport-ANC
automotive audio SoC. Each 4 kHz control frame it takes 16 accelerometer references and 8
error-mic samples from a 32-bit AXI4-Stream, computes anti-noise for 8 speakers with 16 x 8
controller FIRs of 128 taps, filters the mic errors through 64-tap secondary-path models, and
adapts all 16,384 taps. It is one flat block on IHP SG13G2 with twelve SRAM macros and 16 MAC
lanes, clocked by `clk_core` at 110.592 MHz.

![Routed layout](runs/route_final.png)

RTL freeze: commit 83c84ea. Frozen outline: 4,520.16 x 1,417.50 um (doc/plan.rst, Floorplan).

## Targets and results

Figures from the whole sign-off run recorded in `runs/signoff.csv` (see `runs/signoff.rst` for
the run, its commit and the report lines) unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| Clock, setup | 110.592 MHz (9.0422 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.27 ns uncertainty | +0.594 ns, worst over modes `func` and `shift` and three corners |
| Hold | slow and fast corners, 50 ps uncertainty | +0.080 ns |
| Scan shift | 20 MHz, own mode, full scan | mode `shift` timed at every corner; 16 chains flushed (`make scan-flush`) |
| Frame time (16 lanes) | under 5,000 cycles | 4,149 cycles (bench `test=workload`) |
| Anti-noise latency | at most 16,384/LANES + 40 = 1,064 cycles | 1,043 cycles (bench `test=workload`) |
| Ingress / egress port budgets | 3.6 ns / 4.1 ns | in the SDC, checked by sign-off `sdc` |
| Outline | about 3:1, at most 7 mm2 | 4,520.16 x 1,417.50 um, 6.41 mm2, 3.19:1 |
| Starting utilization | 62% | 61.8% at the freeze (rows come in 3.78 um steps; 62.2% is the next); 61.9% since the rows on the long edges were taken out (doc/plan.rst, Floorplan) |
| Cells | about 105,000 placed | 112,374 placed cells (fill excluded); 91,225 after synthesis |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` |
| Static IR drop | at most 3% per rail | VDD 1.65 mV (0.137%), VSS 1.46 mV (0.122%), from feed points at assumed TopMetal2 crossings, 100 um pitch |
| Register file | one region, single-cycle read and write paths | 259,526 um2 of cells in a 448,883 um2 region; worst read-port slack +4.968 ns (`make reports`, flow extraction) |
| Memory clock lead | 0.5 to 0.8 ns ahead of the capture registers | 0.537 to 0.730 ns; memory pins within 0.053 ns (`make reports`, flow extraction, slow corner) |
| Global route | no overflow before detailed route | 0 gcell edges over the adjusted capacity (`make final`, `5_grt.log`) |
| DRC, LVS | clean | DRC markers: 0 (kit's main rules); LVS clean |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 30 of 30 items of `make check-views` (runs/views.rst) |

## Status

**SIGNOFF PASS** at the frozen outline: `signoff run signoff/anc_engine.toml` on a clean export of
commit b8800cc passed all 29 checks that apply and wrote the record `runs/signoff.csv`
(`runs/signoff.rst`, with the earlier runs). `signoff/pending` is empty. The project's own checks
(scan flush of all 16 chains, four-state runs, equivalence of the layout netlist, floorplan
check, flow gates, hand-off views, each with its faults) pass in CI.

The grid and placement were reworked for routing after the outline was frozen
(`runs/grt_congestion.rst`): rail stacks of two cut columns, TopMetal1 straps every 86.4 um
centred in the global router's cells, pins kept off the strap columns by the floorplan,
routability-driven global placement, no rows on the long edges (whose rails, NWell and stacks
reached 0.63 um outside the die) and the register file's region at 55% cell density. The final
global route has no overflow.

Open items and limits of what was checked:

- `make check-views` holds the views to the layout by ports, pin shapes, outline, arcs, corners,
  nets and SDC reading; it does not time the views against the layout or compare SPEF values
  (runs/views.rst, What the check does not cover).
- The kit's extra DRC rules and the density rules are not run (`[decks] extra_rules = false`,
  as a release of over 10,000 cells runs). Two runs with the extra rules (`signoff run --only
  drc` on a copy of the configuration with `extra_rules = true`, layouts of 97084b3 and f645a19)
  found no marker in five of their six tiles; the sixth had not finished after an hour (75
  minutes in the second run) and was stopped.
- The SRAM timing comes from the kit's Liberty views at each corner; the macros are black boxes
  in DRC and LVS.
- The `rtl` check rests on 20,000 random cycles for 544 of 56,005 compare points inside the lane
  multipliers; `make equiv` proves the layout netlist equal to the RTL in full.
- Seven mutants survive the bench (3 of 30 over all modules, 4 of 20 in control logic, within
  the bars). Each is proved equal to the RTL at the ports of its proof top, from an all-zero
  start and at 16 lanes: six by `make mutant-proofs` (a CI step) and survivor 14 by
  `make mutant-proofs-14` (about 14 minutes, not in CI). The proofs of survivors 10 and 14 come
  in two parts, joined by reading the RTL (`doc/verification.rst`, `runs/mutant_proofs.rst`).
- Static IR drop is measured from feed points at the chip's assumed TopMetal2 crossings
  (`signoff/anc_engine.power.toml`, written by `flow/power_sources.tcl`); the chip's own grid
  above them is not included.
- The memory clock lead and the skew figures come from the flow's extraction with the
  platform's one rules model, not from sign-off's RC corners; the constraints set no clock-path
  slew limit, so the project's clock slew check is not made.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs, in order: the model's tests; the bench through sign-off (`lock,design,bench,coverage,
mutants`); the bench at LANES = 8; the proofs of the mutant survivors; synthesis and the early sign-off on its netlist; placement,
the early sign-off on the placed design, the floorplan check and its faults; the layout through
detailed routing, fill and GDS, with the routed slack held to `signoff/pending`, and the flow's
gates on their faults; the hand-off views, their check and its faults; then the scan flush, the
four-state runs and the equivalence of the layout netlist to the RTL. It ends with a line
`ci: N passed, N failed`.

Other targets: `make synth`, `make place`, `make final` (GDS), `make views` (hand-off views, judged by `make check-views`:
GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC), `make signoff` (the whole
sign-off and the project's reports), `make model-test`, `make lanes8`, `make mutant-proofs`,
`make mutant-proofs-14`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench with its own reference (twelve runs) |
| `model/` | bit-exact reference model (Python) and its tests |
| `constraints/` | SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | layout scripts, one per stage, and their settings (`flow/config.mk`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; their versions |
| `signoff/` | sign-off configuration, the specification's limits and the feed points |
| `doc/` | plan, interface, integration notes, design review, verification (mutant survivors) |
| `runs/` | run records, the run table, cell counts and layout pictures |
| `tests/` | CI steps, project checks, test cases, the 8-lane bench script and the mutant proofs (`tests/formal/`) |

## Tools the project needs

- `signoff`, the project's sign-off command (`signoff run signoff/anc_engine.toml`).
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.
- OpenROAD (pictures), KLayout (GDS), Verilator, Python 3, Yosys with read_slang and its ABC
  (mutant proofs), patch, and the IHP SG13G2 kit in
  `$PDK_ROOT/ihp-sg13g2` with the flow platform's views in `$FLOW_HOME/platforms/ihp-sg13g2`.
