# anc_engine

anc_engine is the filtered-error (adjoint) LMS road-noise cancellation engine of the Carport-ANC
automotive audio SoC. Each 4 kHz control frame it takes 16 accelerometer references and 8
error-mic samples from a 32-bit AXI4-Stream, computes anti-noise for 8 speakers with 16 x 8
controller FIRs of 128 taps, filters the mic errors through 64-tap secondary-path models, and
adapts all 16,384 taps. It is one flat block on IHP SG13G2 with twelve SRAM macros, clocked by
`clk_core` at 110.592 MHz, with 16 MAC lanes.

![Placed layout](runs/place_first.png)

**Status: not signed off.** The design is placed; clock tree, routing and the whole sign-off run
are in progress. Open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 110.592 MHz (9.0422 ns), setup at slow with 5% OCV | placed WNS +0.574 ns (ideal clocks) | runs/place_first.rst |
| Frame time at 16 lanes | under 5,000 cycles | 4,148 cycles | bench `test=workload` |
| Anti-noise latency | at most 1,064 cycles | 1,042 cycles | bench `test=workload` |
| Starting utilization | 62% | 61.8% | runs/place_first.rst |
| Outline | about 3:1, at most 7 mm2 | 4,520.16 x 1,402.38 um, 6.34 mm2 | runs/place_first.rst |
| Cells | about 105,000 placed | 90,478 after synthesis | runs/synth_counts.txt |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench with its own reference |
| `model/` | bit-exact reference model (Python) and its tests |
| `constraints/` | SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run records, counts and layout pictures |
| `tests/` | CI steps, test cases and the 8-lane bench script |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, the bench through sign-off (`lock,design,bench`), the bench at
LANES = 8, synthesis, the layout through placement, the early sign-off on the synthesized and
placed design, and the floorplan check, and ends with a line `ci: N passed, N failed`.

Stages can be run one by one: `make synth`, `make floorplan`, `make place`, `make early`,
`make check-floorplan`.

## Tools the project needs

- `signoff`, the project's sign-off command (`signoff run signoff/anc_engine.toml`).
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.
- OpenROAD (pictures), KLayout (GDS), Verilator, Python 3 and the IHP SG13G2 kit in
  `$PDK_ROOT/ihp-sg13g2` with the flow platform in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Open items

- Clock tree, routing, GDS and the whole sign-off run.
- RTL freeze and the final outline.
