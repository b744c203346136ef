=====================================
Global-route congestion and its cause
=====================================

Runs: ``flow/grt.tcl`` on the clock-tree database, first at commit 97084b3 with the working tree
of that hour (newest RTL commit fad205d), then the trials below on the same placement, then
``make final`` at commits 4f2b9e6 and 7e2067b (outline 1,402.38 um high) and a495136 and e2c3fec
(the frozen outline, 1,417.50 um), all four on the RTL of commit 83c84ea; then the trials on the
frozen outline (section Frozen outline) and ``make final`` at commit 7b06fcb. Overflow counts
gcell edges over the capacity left after the layer adjustments; in every run all of them still
had free tracks. The pictures are drawn by ``flow/congestion_picture.py`` from the stage's
overflow report: ``runs/grt_congestion_trial.png`` (first run, first route, 3,540 markers) and
``runs/grt_congestion_final.png`` (7b06fcb, the final route: no edge over, so the map shows the
outlines alone).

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

Frozen outline
==============

Vertical overflow under the straps
----------------------------------

At e2c3fec the 11 edges lay in one row of routing cells inside the register file's region, on
vertical edges of 8 tracks where the others have 19. Reading the grid at one such edge (x =
2,055 um) showed why: under each 4 um TopMetal1 strap, ``pdngen`` had stacked vias of ten cut
columns from every Metal1 rail of the strap's net, 4 um wide on Metal2 to Metal5, every 7.56 um.
Each stack blocks 9 of the 15 vertical Metal2 and Metal4 tracks of a 7.2 um routing cell, so
every strap column was a vertical bottleneck the height of the die. Limiting the stacks to two
cut columns (``add_pdn_connect -max_columns 2``, 0.7 um wide) raised the vertical resources by 6%
(Metal2 979,577 to 1,039,435) and moved the overflow to 3 horizontal edges. A stack carries
about 4 uA: 21.3 mW (the recorded sign-off's power figure at dbf680c) at 1.2 V is 18 mA, over
4,581 stacks on VDD and 4,576 on VSS at 7b06fcb.

Horizontal overflow beside the straps
-------------------------------------

With the stacks narrowed, every remaining overflow edge in every trial was horizontal, on Metal3
or Metal5, and beside a strap column. A probe route of the trial below with cuts of 0.55, 0.45,
0.25 and 0.25 (only to show where demand comes near capacity) gave 16 edges, 11 of them within
1.2 um of a column, and each of those columns had its centre 0.6 or 1.2 um from a routing-cell
edge: with straps 45 um apart and cells of 7.2 um, every fourth column ran along a cell edge,
and its stacks' pads (Metal5 under the top via, 1.46 x 0.62 um; Metal3, 0.72 x 0.2 um) dented
the horizontal capacity of two cells at once. Columns centred in a cell were never among them.
Straps every 86.4 um per net (43.2 um apart, six cells) from a first centre at 32.4 um put every
column in the middle of a cell; the final global route then had no edge over.

Trials on the frozen outline
----------------------------

All on the RTL of 83c84ea with the working tree that became 7b06fcb, each in a build folder of
its own (``make grt``, 8 threads), the count being that of the final full route:

=============================================================== ===================
Change against the row above (or as stated)                     Final route
=============================================================== ===================
e2c3fec (4 um stacks, straps every 90 um)                       11 edges
stacks of two cut columns, pins kept off the strap columns      3 edges
global placement ``-routability_driven``                        1 edge
same, placement density ``uniform`` in place of 0.70            19 edges
same as routability row, ``ORF_DENSITY`` 0.55                   1 edge
same as routability row, region 90% of the band high            151 edges
same as routability row, region 100% of the band high           25 edges
same as routability row, region 75% of the band high            8 edges
same as routability row, region 70% of the band high            4 edges
same as routability row, one-cut-column stacks                  2 edges
same as routability row, register-file cells padded one site    19 edges
same as routability row, straps every 86.4 um from 32.4 um      0 edges (7b06fcb)
7b06fcb with the rows on the north and south edges taken out    23 edges
same, ``ORF_DENSITY`` 0.65                                      27 edges
same, ``ORF_DENSITY`` 0.55                                      0 edges (b8800cc)
=============================================================== ===================

The rows on the long edges were taken out at b8800cc because half their rails, their cells'
NWell and the grid's stacks reached up to 0.63 um outside the die (``runs/views.rst``). That
small change of the placement brought back 23 horizontal edges, in a column of routing cells at
x = 2,491 um inside the register file's region, on a strap column centred in its cells: the
demand inside the region had reached the horizontal capacity there (usage 22 to 24 tracks
against 21 to 23). A region 10% larger (cell density 0.55, 844 x 532 um) removed it; a smaller
one (0.65) made it worse.

The routability row's database, routed again with 200 congestion rounds, ended with 2 edges;
routed without timing weights, with 1. The first trial with stacks of two cut columns stopped at
the clock tree: the register tree came out 0.17 ns faster, and the memories' branch, built from
the tree builder's full buffer list, led its capture registers by 0.453 ns on average, under the
0.5 ns floor. Built from sg13g2_buf_8 and sg13g2_buf_16 alone, the branch is fast enough that
delay stages ahead of it always set the lead (0.690 ns at 7b06fcb, 2 stages).

Table of runs
=============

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
7b06fcb, frozen outline, grid and pins reworked 0 edges          0 edges          0 markers
b8800cc, no edge rows, region at 0.55           1 edge           0 edges          0 markers
=============================================== ================ ================ =============

What failed or was not checked
==============================

- The final global route has no overflow at 7b06fcb; the incremental update after the repairs
  still leaves 3 edges, which the full route that follows clears. ``make final`` now stops
  before the DEF if the final route's count is not 0 (unless ``signoff/pending`` lists
  ``global-route-overflow``), and ``make check-flow-faults`` shows that gate failing on a log
  with 3 edges.
- The count depends on placement details: the trials above moved between 1 and 151 edges with
  the region's shape, and taking out two edge rows moved it from 0 to 23. The region's density
  (0.55) was chosen from three trials. The margin of the final route at b8800cc was probed by
  routing its database again with larger capacity cuts (a scratch script, not a flow stage):
  Metal3, Metal4 and Metal5 cut 0.05 more (0.40, 0.20, 0.20) left 3 edges over, all
  horizontal; Metal2 to Metal5 cut 0.05 to 0.1 more (0.55, 0.45, 0.25, 0.25) left 47, of them 44
  horizontal. Taking 0.05 more of each horizontal layer's tracks is 8% of the adjusted capacity
  on Metal3 and 6% on Metal5: the fullest horizontal edges lie within that of their capacity. No trial measured how far the final route stays from overflow; the probe
  with tighter cuts (16 edges) is the only such figure, and it was taken before the straps moved.
- The 4 uA a stack is an estimate from the total supply current, not a figure of sign-off's
  grid analysis.
- The map's density figures come from a scratch script on the clock-tree database, not from a
  stage of the flow.
- Padding the register file's cells by one site on each side, at legalization alone (401 edges
  against 332 in the first session) or in global placement (19 against 1 above), did not help.
