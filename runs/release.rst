===========
Release 1.0
===========

Release 1.0 of anc_engine is commit 5f92e66. It was built and signed off from a clean clone of
that commit, in a folder of its own, with nothing taken from earlier builds.

Commands
========

::

    git clone <repository> anc_engine && cd anc_engine
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` built synthesis and the whole layout to GDS (8 threads), ran ``signoff run
signoff/anc_engine.toml --release --out build/signoff``, and then every project check named by
``PROJECT_CHECKS`` in the Makefile, one after the other.

=============================================== ============ ==============================
Step                                            Time         Result
=============================================== ============ ==============================
Synthesis                                       10 s         91,237 cells
Layout to GDS (``make final``)                  1 min 46 s   0 gcell edges over, 0 router
                                                             markers
``signoff run --release``                       19 min 50 s  SIGNOFF PASS, 30 checks
``make reports``                                34 s         PASS
``make views-correlation`` (views included)     19 s         PASS at 4 modes and corners
``make check-views``                            25 s         PASS, 45 items
``make check-floorplan``                        under 1 s    PASS, 0 findings
``make scan-flush``                             4 s          PASS, 16 chains, 17,743
                                                             flip-flops
``make xcheck``, ``make xcheck-netlist``        5 s          PASS
``make equiv``                                  7 s          PASS (equivalent)
``make mutant-proofs``                          2 min 30 s   PASS
``make mutant-proofs-14``                       15 min 32 s  PASS, 4 of 4 (survivor 14's two
                                                             parts and their faults)
=============================================== ============ ==============================

The whole run took 2,483 s (41 min) with a peak of 9.9 GB, and ``make signoff`` exited 0. The
times of the steps come from the files' times in the build folder and from the logs.

Verdict
=======

::

    PASS  slack        42 of 42 items passed, 302 s
    PASS  electrical   19 of 19 items passed, 295 s
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  lvs          12 of 12 items passed, 1095 s
    PASS  ir           2 of 2 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 1189 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` held the release's figures to ``runs/signoff.csv``, the record of the whole run at
24cba27, whose layout inputs are those of the release. Every figure came out the same as in that
run, since the flow repeats exactly at its fixed thread counts.

Worst paths::

    setup/func/slow_1p08V_125C   +0.5451 ns  u_hist.req_load$_DFF_PN0_ to the enable of u_tapwrite.gen_bank[0].u_low_gate.u_cell
    hold/func/fast_1p32V_m40C    +0.0753 ns  u_orf.gen_entry[18].entry_q[27]$_DFF_P_ to u_orf.gen_read[1].select_q[1]$_DFF_P_

Figures before and after
========================

"Before" is the record of b8800cc, the last signed-off layout before this release's changes.

=============================== ===================== =====================
Figure                          b8800cc               5f92e66 (release)
=============================== ===================== =====================
Setup slack                     +0.594 ns             +0.545 ns
Hold slack                      +0.080 ns             +0.075 ns
Placed cells (fill excluded)    112,374               114,057
Cell area                       2,050,600 um2         2,060,825 um2
Power, workload window          22.43 mW              23.26 mW
Static IR drop (worst rail)     0.137%                0.155%
Spare cell groups               0                     185
Memory lead, slow, max RC       not measured          0.625 to 0.714 ns
Register-file read slack        +4.968 ns (nominal)   +4.771 ns (slow, max
                                                      RC); +5.049 nominal
Hand-off views                  30 of 30 items        45 of 45 items;
                                                      correlation PASS at
                                                      both modes and corners
Mutant survivors proved equal   0 of 7                7 of 7
=============================== ===================== =====================

Hand-off files
==============

``make views`` in the release clone wrote the eleven hand-off files and their manifest into
``build/anc_engine/views/`` (doc/integration.rst, Hand-off views): the GDS, the LEF abstract with
each pin's antenna areas, the netlist, a SPEF for each corner, an SDC for each mode and a Liberty
model for each mode and corner. Each row of ``manifest.txt`` names commit 5f92e66.

What was not run or not met
===========================

- The kit's extra DRC rules and its density rules are not part of a release of this size. The
  extra rules were run by hand and found no marker (runs/drc_extra.rst).
- The SRAMs are the kit's black boxes in DRC and LVS; their timing is the kit's Liberty.
- ``rtl`` rests on 20,000 random cycles for 544 of 56,005 compare points in the lane
  multipliers; ``make equiv`` proves the layout netlist equal to the RTL in full.
- The mutant proofs start from all-zero state at 16 lanes; the proofs of survivors 10 and 14 come
  in two parts joined by reading the RTL (doc/verification.rst).
- The static drop assumes ideal feed points at the chip's TopMetal2 crossings.
