==============================
DRC with the kit's extra rules
==============================

The sign-off configuration runs the kit's main DRC rules only (``[decks] extra_rules = false``),
as a release of over 10,000 cells does. Two earlier probes with the extra rules had been stopped:
five of the six parts of the extra deck were clean, and the sixth had not finished after 60 and
75 minutes. This time the run was left to finish, and the slow part was traced to one rule.

Runs
====

Each run is ``signoff run build/drc_extra/anc_engine.toml --only drc -j 4`` on an uncommitted
copy of ``signoff/anc_engine.toml`` with ``extra_rules = true`` and ``patience = 16``. Its
``[files]`` point at a copy of the final DEF and GDS, so that later builds could not change them
during the run.

=========================== ======= ======= ==================== ========================
Layout                      Wall    Peak    Verdict              Markers
=========================== ======= ======= ==================== ========================
b8800cc (the layout signed  7,271 s 6.5 GB  drc 3 of 3 passed    0 in every part
off before the spare cells)
24cba27 (spare cells, port  6,912 s 6.2 GB  drc 3 of 3 passed    0 in every part
buffers), as released
=========================== ======= ======= ==================== ========================

The sign-off cuts the extra deck into six copies, each with some rules and the layers that
those use, and runs each on one core in flat mode beside the main rules' three parts. Times of
both runs (``completed in`` of each part's log):

======= ================================================================ ======== ========
Part    Rules                                                            b8800cc  24cba27
======= ================================================================ ======== ========
extra0  front end: NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD, Cnt,     6,897 s  6,599 s
        CntB, Sal, resistors, devices, MIM, Pad, Seal, LBE (179 outputs)
extra1  back end                                                         629 s    400 s
extra2  back end                                                         1,796 s  1,206 s
extra3  back end                                                         1,584 s  1,245 s
extra4  back end                                                         2,431 s  1,794 s
extra5  back end and slits                                               663 s    637 s
front   main rules, front end                                            542 s    565 s
back    main rules, back end                                             573 s    609 s
wells   main rules, wells                                                323 s    302 s
======= ================================================================ ======== ========

The back-end parts ran shorter in the second run. The machine's load differed between the two
runs, and the difference was not looked into further.

::

    PASS  drc          3 of 3 items passed, 7267 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The slow rule
=============

We ran the run's own ``extra0.drc`` again by hand, on one core in flat mode as the sign-off does,
with KLayout's operation log (``-d 11``) stamped with the time of each line. The n-th rule output
in the log is the n-th output of the deck, which names the rule.

On the GDS that the sign-off checked (``out/drc/checked.gds``), the first 16 rules were done at
600 s. The 17th, **Act.c** (Activ drain/source extension of 0.23 um, written as
``GatPoly.ext_enclosed(Act_Nsram, 0.23.um, metric: projection)``), had then run for 1,269 s
and reported 22% of its scan, which puts it near 5,800 s, most of the part's 6,897 s.
``Act_Nsram`` is ``Activ.ext_not(SRAM)``, with ``SRAM`` the kit's memory layer 25/0.

The checked GDS carries 24 shapes on 25/0, two inside each SRAM's outline; it holds no SRAM
cell, since the sign-off takes the macros as black boxes, but it keeps these shapes. With them, the boolean NOT returns the
Activ of the whole die as merged polygons: the diffusion of abutting cells in every row of the
band joins into long shapes, and the projection check across them is slow. We removed only those
24 shapes from a copy of the checked GDS and ran the same deck: Act.c took 35 s, and the 31st
rule output was reached at 602 s. A copy of the flow's own GDS with the SRAM cells emptied, which
therefore has no 25/0 either, ran the whole part in 1,129 s.

So the region that keeps the part slow is the standard-cell band, every row of it, and the
trigger is the memory layer of the SRAMs, not a fault: the check found no marker. The layout
cannot avoid the trigger, since the layer belongs to the kit's macros. No change was made.

Second run
==========

The same run on the GDS of ``make final`` at 24cba27, whose layout inputs are those of the
release, passed as well, with no marker in any part, in 6,912 s::

    PASS  drc          3 of 3 items passed, 6907 s
            note: density was not checked

ECO 1
=====

The same run on ECO 1's GDS (``make eco1-layout``, the layout of release 1.1), from a copy of
``signoff/anc_engine_eco1.toml`` under build/ with ``extra_rules = true`` and patience 16, ``--only
drc -j 4``, passed with no marker, in 6,865 s::

    PASS  drc          3 of 3 items passed, 6861 s
            note: density was not checked

ECO 2
=====

The same run on ECO 2's GDS (``make eco2-layout``, the layout of release 1.2, DEF 42fe0ba9...),
from a copy of ``signoff/anc_engine_eco2.toml`` under build/ with ``extra_rules = true`` and
patience 16, ``--only drc -j 4``, started at commit 1235697 on copies of the DEF and GDS, passed
with no marker, in 6,356 s (peak 6.4 GB)::

    PASS  drc          3 of 3 items passed, 6352 s
            note: density was not checked

The front-end part of the extra deck (extra0, Act.c among its rules) again took most of the
time, 5,989 s; the five back-end parts took 421 to 1,798 s and the main rules' three parts 326
to 500 s, all beside other runs on the machine.

Speed grade
===========

The same run on the 122.88 MHz speed grade's GDS (the layout of 18b94fd, DEF c207a226...), from
a copy of ``signoff/anc_engine_122m.toml`` with ``extra_rules = true`` and patience 16,
``--only drc -j 4``, passed with no marker in any part, in 7,317 s (peak 6.4 GB), beside the
release run of 2.0::

    PASS  drc          3 of 3 items passed, 7313 s
            note: density was not checked

Low-power layout
================

The same run on the low-power layout's GDS (``make lp-layout`` at 45c36e4, DEF 696c0652..., the
layout signed off at 2832da4), from a copy of ``signoff/anc_engine_lp.toml`` under build/ with
``extra_rules = true`` and patience 16, ``--only drc -j 4`` on copies of the DEF and GDS, passed
with no marker in any part, in 6,720 s (peak 6.5 GB), beside the release run of 3.0::

    PASS  drc          3 of 3 items passed, 6720 s
            note: density was not checked

The front-end part (extra0) took 6,309 s; the five back-end parts 364 to 1,816 s and the main
rules' three parts 364 to 582 s.

Not checked
===========

- The kit's density rules were not run here, and the block draws no fill. They were run later
  and fail for want of fill (runs/drc_density.rst).
- The extra rules are not part of the sign-off configuration or of CI; they were run by hand.
- Naming the rule by log order rests on the deck's outputs being reached in file order. The
  operation in progress during the long stretch, an enclosure check, agrees with Act.c, and
  removing the memory layer moved exactly that stretch.
