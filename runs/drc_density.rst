=======================
The kit's density rules
=======================

The sign-off configuration does not run the kit's density rules (``[decks] density`` is not
set), and the flow draws no metal or diffusion fill: its only fill is the kit's filler cells in
the rows. This run measured the block's densities against those rules for the first time.

Run
===

``signoff run build/drc_density/anc_engine.toml --only drc -j 4 --out build/drc_density/out``
on an uncommitted copy of ``signoff/anc_engine.toml`` with ``density = true`` added under
``[decks]`` (``extra_rules = false`` as in the sign-off) and ``patience = 16``. Its ``[files]``
point at copies of the final DEF, GDS and synthesis netlist of ``make final`` at commit b527c18,
whose DEF has the release 1.0 digest (runs/release_1_0_def.sha256). The same run on ECO 1's
layout follows below.

Wall time 2,262 s, peak 5,575,560 kB resident (``/usr/bin/time -v``). The density deck's log shows the Metal5 step alone took 1,438 s.
The SRAMs' own layouts are in the GDS that the density deck read (``out/drc/density.gds``), so
the figures include the macros. The main rules ran beside it and found no marker::

    FAIL  drc          3 of 15 items passed, 2256 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' ...
            fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (global density, minimum 35.00%)
            fail rule/M2Fil.h: 33 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                 for any 800.0 x 800.0 um2 chip area [%]: 25.00' ...
            fail rule/M3Fil.h: 21, M4Fil.h: 27, M5Fil.h: 32 (same rule on Metal3 to Metal5)
            fail rule/TM1.c: 1 (global TopMetal1 density, minimum 25.00%)
            fail rule/TM2.c: 1 (global TopMetal2 density, minimum 25.00%)

(lines shortened; the items passed are ``gds/wires``, ``gds/cells`` and ``deck``: 590 rules
ran.)

Figures
=======

Global densities over the die, from the density deck's table (``out/drc/density.log``):

=========== ========== ======================
Layer       Block      Kit's bounds
=========== ========== ======================
Activ       32.23%     35% to 55%
GatPoly     18.62%     at least 15%
Metal1      31.21%     35% to 60%
Metal2      21.10%     35% to 60%
Metal3      25.75%     35% to 60%
Metal4      25.13%     35% to 60%
Metal5      15.01%     35% to 60%
TopMetal1   9.20%      25% to 70%
TopMetal2   0.00%      25% to 70%
=========== ========== ======================

The windowed rule (at least 25% of metal and metal filler in each 800 x 800 um window, stepped
400 um) fails in 33 of the 33 windows of the die on Metal2, 21 on Metal3, 27 on Metal4 and 32
on Metal5. Metal1 and the other layers have no windowed marker.

Only the minimum densities fail; no layer is over its maximum.

ECO 1
=====

The same run on ECO 1's GDS (``make eco1-layout`` at b527c18, the layout of release 1.1), from
a copy of ``signoff/anc_engine_eco1.toml`` with ``density = true`` and patience 16, ``--only drc
-j 4``: wall time 3,353 s, the same 12 rules failing with the same 121 markers, main rules no
marker. Its global densities equal release 1.0's to the hundredth of a percent but Metal3's,
25.76% against 25.75%: the patch's nets add a little Metal3.

Speed grade
===========

The same run on the 122.88 MHz speed grade's GDS (the layout of 18b94fd, DEF c207a226...), from
a copy of ``signoff/anc_engine_122m.toml`` with ``density = true``, ``--only drc -j 4``: wall time
2,324 s, peak 5.6 GB. The same 12 rules fail, with 119 markers (windows on Metal3 20 of 33 and on
Metal4 26, one fewer each than release 1.0's); the main rules found no marker. The grade's layout moves the
global densities by at most 0.23 points:

=========== ============ ==============
Layer       Speed grade  Release 1.0
=========== ============ ==============
Activ       32.27%       32.23%
GatPoly     18.55%       18.62%
Metal1      31.31%       31.21%
Metal2      21.04%       21.10%
Metal3      25.98%       25.75%
Metal4      25.33%       25.13%
Metal5      14.87%       15.01%
TopMetal1   9.20%        9.20%
TopMetal2   0.00%        0.00%
=========== ============ ==============

Low-power layout
================

The same run on the low-power layout's GDS (the layout of 2832da4), from a copy of
``signoff/anc_engine_lp.toml`` with ``density = true`` and ``patience = 16``, ``--only drc -j 4``:
wall time 1,815 s, peak 5.6 GB. The same 12 rules fail, with 119 markers (windows on Metal2 33 of
33, Metal3 19, Metal4 28, Metal5 31); the main rules found no marker. The global densities:

=========== ============ ==============
Layer       Low-power    Release 1.0
=========== ============ ==============
Activ       32.26%       32.23%
GatPoly     18.61%       18.62%
Metal1      31.27%       31.21%
Metal2      21.11%       21.10%
Metal3      26.00%       25.75%
Metal4      25.27%       25.13%
Metal5      15.15%       15.01%
TopMetal1   9.20%        9.20%
TopMetal2   0.00%        0.00%
=========== ============ ==============

What follows
============

The block meets none of the minimum global densities but GatPoly's, and its Metal2 to Metal5
windows are below 25% across the die. Reaching the bounds needs fill on Activ, GatPoly and
Metal1 to TopMetal1 (and TopMetal2 at the chip), which the block does not draw. Fill changes
every mask and the wires' coupling, so it is a change of the released layout: it was not made
here. The integration notes state that the chip's fill must cover the block and give these
figures. Whether the chip fills blocks, or each block must bring its own fill, is not stated
in the requirements.

Not checked
===========

- Timing with fill: no extraction with fill shapes was run.
- The density rules are not part of the sign-off configuration or of CI; they were run by hand,
  once on each of release 1.0, ECO 1, the speed grade and the low-power layout.
