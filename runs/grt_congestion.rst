=====================================
Global-route congestion and its cause
=====================================

Runs: ``flow/grt.tcl`` on the clock-tree database, first at commit 97084b3 with the working tree
of that hour (newest RTL commit fad205d), then the trials below on the same placement, then
``make final`` at commits 4f2b9e6 and 7e2067b (outline 1,402.38 um high) and a495136 and e2c3fec
(the frozen outline, 1,417.50 um), all four on the RTL of commit 83c84ea. Overflow counts gcell
edges over the capacity left after the layer adjustments; in every run all of them still had
free tracks. The pictures are drawn by ``flow/congestion_picture.py`` from the stage's overflow
report: ``runs/grt_congestion_trial.png`` (first run, first route, 3,540 markers) and
``runs/grt_congestion_final.png`` (e2c3fec, the full route after the repairs, 11 edges).

Cause
=====

The first global-route stage, with capacity cuts of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, ended after its repairs with 4,258 gcell edges over the adjusted capacity by
4,967 tracks, all with free tracks (``tools/log_excerpts.rst``, global route). The map puts
almost all of it inside and above the register file's region (683 x 520 um at the middle of the
band), in columns that run north to MODEL's pin edge. Sorting the nets of the 3,540 overflow
markers by the unit of their driver and loads gave 24,159 of about 40,000 crossings on nets that
start and end in ``u_orf``: the read multiplexers, where every storage flip-flop drives eight
multiplexer inputs. The columns fall under the TopMetal1 straps, whose stacked vias from the
Metal1 rails take Metal2 to Metal5 tracks on every row.

A larger region does not lower the demand. With ``ORF_DENSITY`` = 0.50 the region grew to
823 x 520 um, but global placement packed the cells at its own density target of 0.70 in the
upper part of it and left the rest empty (cell density in 50 um bins: 65 to 88% inside the
occupied part, 0 to 16% in the new columns), and the overflow rose to 8,055 edges. The region's
density was therefore kept at 0.60; the local density of the register file is set by global
placement, which is not a stage of this flow.

Fix
===

- Layer adjustments of 0.5, 0.35, 0.15 and 0.15 on Metal2 to Metal5, which leave the detailed
  router its pin access: 332 edges on the same placement, against 4,258. Cuts of 0.4, 0.3, 0.2
  and 0.2 gave 608, and 0.5, 0.3, 0.1 and 0.1 gave 409, so the Metal4 and Metal5 cuts were kept.
- The RTL owner's registered one-hot read and write selects (commits d98d43b and a2be38e) made
  each read cycle a select register and an AND-OR, in place of a decoded multiplexer tree.
- A full global route after the timing and antenna repairs, in place of the incremental update,
  which had left up to 253 edges.

The counts are those of the router's closing overflow line, except the first run's first route,
whose line was not kept: its report holds 3,540 overflow markers.

=============================================== ================ ================ =============
Run                                             First route      After repairs    Router DRC
=============================================== ================ ================ =============
97084b3, cuts 0.65/0.5/0.15/0.15                3,540 markers    4,258 edges      (no route)
same placement, cuts 0.5/0.35/0.15/0.15         332 edges        not run          not run
``ORF_DENSITY`` 0.50, cuts 0.65/0.5/0.15/0.15   8,055 edges      not run          not run
4f2b9e6, cuts 0.5/0.35/0.15/0.15                1 edge           2 edges          0 markers
7e2067b, full route after the repairs           1 edge           0 edges          0 markers
a495136, frozen outline                         9 edges          14 edges         0 markers
e2c3fec, frozen outline                         7 edges          11 edges         0 markers
=============================================== ================ ================ =============

What failed or was not checked
==============================

- A route with no overflow against the adjusted capacity was reached once, at 7e2067b, and not
  on the frozen outline: at e2c3fec the full route after the repairs leaves 11 edges one track
  over. A fresh route of the same database left 10, all in a line at y = 684 um from x = 2,052
  to 2,275 um inside the register file's region, on vertical edges of 8 tracks, and 150
  congestion rounds left the same 10. Every such edge has free tracks, and the detailed router
  closed with 0 violations in every run, which sign-off's ``routing`` check confirms.
- The map's density figures come from a scratch script on the clock-tree database, not from a
  stage of the flow.
- Padding the register file's cells by one site on each side at legalization alone did not help
  (401 edges against 332): legalization moved cells by 36 um at most. Padding during global
  placement, where it would spread the cells, was not tried, since that stage belongs to
  placement.
