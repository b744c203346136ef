==
CI
==

CI with the low-power layout
============================

The low-power layout (``signoff/anc_engine_lp.toml``) has sources and a layout of its own. It
adds ``lp-src`` to the steps in a row, a sixth group ``lp-bench`` (``lp-signoff-bench``: ``lock,
design,bench,coverage,mutants`` on its configuration), and to the layout group ``lp-layout`` (full
size through detailed routing, fill and GDS, after release 1.2's DEF is held to its digest),
``lp-flow-slack``, ``lp-early``, the floorplan check and its faults, ``lp-equiv``, the faults of
``lp-insertion`` and of the port trace, and ``release-2-0-digest`` after the speed grade's layout:
76 steps in all. Nothing moved to ``make signoff``; the port and register traces and the whole
set of the layout's project checks run there (``make lp-signoff``).

After the dry run below, commits 08f663b and 57a3e6c added ``lp-gate-equiv`` and
``lp-gate-equiv-fault`` to the ``lp-bench`` group (78 steps). A dry run on a clean clone of
d826112 in the same way, after the release run of 3.0 had ended, passed 78 of 78 steps in 2,861 s
(48 minutes), writing 16.7 GB under build/ (36.0 GB free at the start, 19.3 at the end). The two
new steps took 8 s each. Every other step ran slower than at cba80af, by 1.5 to 3.3 times
(``synth`` 53 s against 27, ``route`` 290 s against 88, ``signoff-bench`` 1,282 s against 709,
``lp-signoff-bench`` 1,360 s against 790), with no other run of ours on the machine; the cause
was not found. The layout group was again the longest (its steps add up to 2,853 s), then the
release bench (1,746 s).

A dry run on a clean clone of 611edd0 (interface and reset notes, and a comment in
constraints/func.sdc) in the same way passed 78 of 78 steps in 2,934 s (49 minutes), writing
16.8 GB under build/ (119.0 GB free at the start, 102.2 at the end), with step times close to
d826112's (``route`` 175 s, ``signoff-bench`` 1,634 s, ``lp-signoff-bench`` 1,822 s). In that
clone's build/ the final DEFs of releases 1.0, 1.1, 1.2, 2.0 and 3.0 matched their digests
(``sha256sum --check`` on ``runs/release_*_def.sha256``), so the comment changed no layout.

A dry run on a clean clone of ba2c535 (a sentence in *Egress packets* and the regenerated
interface patches of ECO 1 and ECO 2) in the same way passed 78 of 78 steps, the groups side by
side for 2,914 s (49 minutes), writing 17 GB under build/ (102.3 GB free at the end), with
``route`` 160 s, ``signoff-bench`` 1,585 s and ``lp-signoff-bench`` 1,800 s. In that clone's
build/ the final DEFs of releases 1.0, 1.1, 1.2, 2.0 and 3.0 matched their digests.

A dry run on a clean clone of cba80af under /var/cache, ``env -i`` with PATH, PDK_ROOT,
FLOW_HOME, PYTHON_EXE and an empty HOME, calling ``.ci/run``, on an otherwise idle machine:

=============== ==================================================
Figure          Value
=============== ==================================================
Steps           76 passed, 0 failed
Wall time       1,484 s (25 minutes); the groups side by side 1,479 s
Written         16.7 GB under build/ (54.2 GB free at the start, 37.5 at the end)
Longest group   layout (its steps add up to 1,479 s); ``lp-layout`` 130 s,
                ``lp-early`` 77 s, ``lp-port-trace-fault`` 43 s
Bench groups    release 709 + 163 s, speed grade 712 s, low-power 790 s
=============== ==================================================

CI at 2.0
=========

Release 2.0 adds the speed grade at 122.88 MHz (``signoff/anc_engine_122m.toml``), which has a
layout of its own on the grade's sources. CI runs five steps in a row and then five groups side by
side, each group in its own build folders and in order:

================ ======= ==============================================================================
Group            Steps   Steps in order
================ ======= ==============================================================================
serial           5       ``check-tools``, ``model-test``, ``eco1-src``, ``eco2-src``, ``grade122-src``
bench            3       ``signoff-bench`` (``lock,design,bench,coverage,mutants``), ``lanes8``,
                         ``mutant-proofs``
eco1-bench       6       model tests, ``eco1-signoff-bench`` (``lock,design,bench``), adapting frames
                         and their fault, new-logic mutants, mutant proofs
eco2-bench       7       model tests, ``readback_pair``, ``eco2-signoff-bench``
                         (``lock,design,bench``), adapting frames and their faults, new-logic
                         mutants, mutant proofs
grade122-bench   1       ``grade122-signoff-bench`` (``lock,design,bench,coverage,mutants``)
layout           43      release 1.0's layout with its checks (14 steps), ECO 1's 10, ECO 2's 8,
                         the speed grade's 7, then the scan flush, the four-state runs and ``equiv``
================ ======= ==============================================================================

The run fails unless all 65 steps ran.

The speed grade's sources are made among the serial steps, because both the grade's bench and its
layout read ``build/anc_engine_122m/design.json`` and the rule that makes it removes the folder
first. The grade's bench runs the command that passed on its own, on a loaded machine, in 664 s
(``--out build/signoff_122m_bench``: bench 15 of 15 items, coverage 3 of 3, mutants 2 of 2). Its
RTL is new, so its coverage and mutants stay in CI. The grade's steps in the layout group come
after ECO 2's, because ``make grade122-layout`` takes its pins from release 1.2's DEF and holds
that DEF to its digest. They are ``grade122-layout`` and then the grade's checks
``grade122-flow-slack``, ``grade122-early``, ``grade122-check-floorplan``,
``grade122-check-floorplan-faults``, ``grade122-equiv`` and ``grade122-path-classes-fault``.

Coverage and mutants of ECO 1 and ECO 2 have moved out of CI to ``make signoff``. Their RTL is
frozen and their benches are locked, so a landing that changes neither cannot change the two
results, and CI needs the time for the grade's bench and layout. Both ECO bench steps still run
``lock,design,bench``. ``make signoff`` makes coverage and mutants of both ECOs:

- ``make signoff`` (Makefile) calls ``eco1-signoff`` and ``eco2-signoff``.
- These run ``signoff run signoff/anc_engine_eco1.toml`` (eco/eco1/eco.mk) and
  ``signoff run signoff/anc_engine_eco2.toml`` (eco/eco2/eco.mk) with no ``--only``, which runs
  every check, and ``signoff help function`` puts coverage and mutants among the checks of a
  whole run.
- The report.json of each ECO's record run (``build/signoff_eco1_record``,
  ``build/signoff_eco2_record``) lists both checks as passed.

Release 1.0's coverage and mutants stay in CI, in ``signoff-bench``.

The two ECO bench steps were run alone at commit fbc69a6, one after the other, each with ``-j 4``
on 4 pinned cores of a shared machine (load average 4.5 to 6.6 at their start). The 1.2 figures
come from the dry run of 02b71c0, with the other groups beside them, so the two columns are not a
like-for-like pair.

====================== ============================== ==============================
Step                   CI at 1.2, dry run of 02b71c0  Alone at 2.0, fbc69a6
====================== ============================== ==============================
eco1-signoff-bench     802 s, lock to mutants         167 s, lock, design and bench
eco2-signoff-bench     829 s, lock to mutants         156 s, lock, design and bench
====================== ============================== ==============================

Both bench checks passed 15 of 15 items in the runs at 2.0.

At the start the five groups can hold 24 threads on 15 cores, where the four groups at 1.2 held 20,
because the layout's tools take 8 and each of the four sign-off bench runs 4. The two ECO runs no
longer make coverage and mutants, which shortens that overlap.

Dry runs at 2.0
---------------

Each on a clean clone under /var/cache, ``env -i`` with PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE
and an empty HOME, calling ``.ci/run``. A whole sign-off of the speed grade in the working tree
(``make grade122-signoff`` at ``-j 4``, started about 05:55 and ended 06:43) ran beside the
last minute of the first dry run and the whole of the second, so neither is a measurement on an
idle machine; their times are upper bounds.

The first, on 72509b4, ran every step and failed one::

    ci: 58.1 GB free in build/ at the start
    ci: groups side by side for 1250 s
    ci: 64 passed, 1 failed, 45.1 GB free in build/

``flow-faults`` failed at its last case: a final global route with overflow must stop release
1.0's final DEF, but the speed grade's row for its one overflowing gcell edge stood under the
key that the gate reads, ``global-route-overflow``, so the gate let the case pass. The gate now
reads a key of the configuration's own (``OVERFLOW_ROW``, default ``global-route-overflow``;
the grade's row is ``grade122-global-route-overflow``), and ``make check-flow-faults`` passed
again at 016125e (35 s).

============== ===== ============ =============================================
Group          Steps Step times   Longest steps
                     summed
============== ===== ============ =============================================
bench          3     1,035 s      ``signoff-bench`` 703 s
eco1-bench     6     450 s        ``eco1-signoff-bench`` 185 s
eco2-bench     7     792 s        ``eco2-signoff-bench`` 189 s
grade122-bench 1     709 s        ``grade122-signoff-bench`` 709 s
layout         43    1,250 s      ``eco1-frozen`` 131 s, ``eco2-frozen`` 129 s,
                                  ``grade122-layout`` 125 s, ``route`` 107 s
============== ===== ============ =============================================

The run took 1,255 s (21 minutes) and wrote 13.6 GB. The layout group is now the longest; it
sets CI's time.

The second, on 016125e, passed every step::

    ci: 59.0 GB free in build/ at the start
    ci: groups side by side for 1219 s
    ci: 65 passed, 0 failed, 43.2 GB free in build/

The run took 1,223 s (20 minutes) and wrote 16.6 GB by the file system's free space. Summed step
times: bench 1,012 s, eco1-bench 420 s, eco2-bench 769 s, grade122-bench 696 s, layout 1,219 s
(``eco1-frozen`` 134 s, ``eco2-frozen`` 129 s, ``grade122-layout`` 122 s, ``route`` 85 s). 

The third, on 851664f, ran with nothing else on the machine (load average 0.11 at its start)
and passed every step::

    ci: 80.1 GB free in build/ at the start
    ci: groups side by side for 1186 s
    ci: 65 passed, 0 failed, 66.0 GB free in build/

It took 1,191 s (20 minutes) and wrote 14.1 GB by the file system's free space. Summed step
times: bench 986 s, eco1-bench 397 s, eco2-bench 753 s, grade122-bench 663 s, layout 1,186 s.
With ECO 1's and ECO 2's coverage and mutants in ``make signoff``, CI at 2.0 is shorter than at
1.2 (26 and 31 minutes) while it builds and checks a fourth layout; the layout group sets its
time.

CI at 1.2
=========

ECO 2 adds a fourth group, its bench (model tests, ``readback_pair``, the bench through sign-off
on the patched sources, the adapting frames against release 1.1 and their faults, the mutants of
the new logic and the survivor's proof), and eight steps to the layout group after ECO 1's (the
ECO 2 layout with both digests, the route-marker sort's fault, ``frozen`` against 1.1 and 1.0,
equivalence, the patch's timing, the views' check and the pin table). ``eco2-src`` joins the
serial steps, since the ECO 2 bench and layout both read it. The run fails unless all 56 steps
ran.

A dry run on a clean clone of 02b71c0 under /var/cache, ``env -i`` with PATH, PDK_ROOT,
FLOW_HOME, PYTHON_EXE and an empty HOME, calling ``.ci/run``. The clone was made before the
message of an earlier commit was reworded, which gave that commit its present hash; its files
are those of 02b71c0::

    ci: 91.3 GB free in build/ at the start
    ci: groups side by side for 1571 s
    ci: 56 passed, 0 failed, 79.2 GB free in build/

============ ========== ============ ===============================================
Group        Steps      Step times   Longest steps
                        summed
============ ========== ============ ===============================================
bench        3          about 1,190  ``signoff-bench`` 791 s, ``lanes8`` 233 s
eco1-bench   6          about 1,130  ``eco1-signoff-bench`` 802 s
eco2-bench   7          about 1,571  ``eco2-signoff-bench`` 829 s, ``eco2-adapting-frames``
                                     337 s, ``eco2-new-logic-mutants`` 207 s
layout       36         about 1,160  ``eco2-frozen`` 169 s, ``eco1-frozen`` 164 s
============ ========== ============ ===============================================

The whole run took 1,575 s (26 minutes) and left 13 GB in its build folder (12.1 GB less free
space at the end). The ECO 2 bench is now the longest group; the three sign-off bench runs share
the cores and take about 800 s each, where one alone took 333 s.

A second dry run, on a clean clone of eb23663 (release 1.2's records; no file that CI reads
changed since 02b71c0), passed 56 of 56 steps in 1,864 s (31 minutes) and wrote the same 12.1
GB. Every step was slower than in the first run: the three sign-off bench runs took 1,013 to
1,044 s, the layout's route 247 s against 74 s, and the ECO 2 bench group, again the longest,
1,857 s. No other run of the project was going at the time, and the cause of the slower steps
was not found. With the two runs at 26 and 31 minutes, CI is near its aim of 30 minutes and can
miss it by a minute or two.

CI at 1.1
=========

The CI run on the landing of release 1.1's records (commit b527c18) failed; this record gives
its lines, the cause, and the dry runs that followed.

The failed run
--------------

``.ci/run`` on a clean clone: 26 steps passed and 13 failed, after 2,011 s. The 26 steps up to
``eco1-layout`` passed; ``eco1-frozen`` ended in sign-off's own error handling, and every later
step failed within a second::

    PASS eco1-layout (21 s)
    FAIL eco1-frozen (92 s); last lines of build/ci/eco1-frozen.log:
    OSError: [Errno 28] No space left on device
    make[1]: *** [eco/eco1/eco.mk:97: eco1-frozen] Error 1
    FAIL eco1-equiv (1 s); ...
    ...
    FAIL equiv (0 s); ...
    ci: 26 passed, 13 failed

Cause: the disk was full. When the run started, the machine's disk had 7.1 GB free (252 GB,
95% used), most of it taken by uncommitted build folders of earlier work under /var/cache; a
whole CI run writes 8.3 GB under build/ (both dry runs below). Nothing in the repository was at
fault: the same commit passed every step once those folders were removed.

Changes
-------

- tests/ci.sh prints the free space of build/'s file system at the start and the end, and each
  failing step names the space left, so that a full disk shows in the first failing line.
- The release bench, ECO 1's bench and the layout with its checks run as three groups side by
  side after the tools, the model and ECO 1's patched sources, which both ECO 1 groups read and
  which is therefore made first. Each group runs its steps in order and writes into build
  folders of its own. The run fails unless all 40 steps ran.
- The release bench's sign-off run is pinned to 4 cores, as ECO 1's is; the layout's tools take
  8.

Dry runs
--------

Each on a clean clone under /var/cache, ``env -i`` with PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE
and an empty HOME, calling ``.ci/run``:

============ ================================ =========== ========== =========================
Commit       Steps                            Wall time   Written    Result
============ ================================ =========== ========== =========================
b527c18      39 in a row                      about 45    8.3 GB     39 passed, 0 failed
             (a density DRC run beside it)    minutes
1dc00ca      40 in three groups               1,554 s     8.3 GB     40 passed, 0 failed
d7c1dca      40 in three groups               1,382 s     8.3 GB     40 passed, 0 failed
27dc354      40 in three groups               1,370 s     8.3 GB     40 passed, 0 failed
============ ================================ =========== ========== =========================

A first attempt at 27dc354 was spoiled, not failed: the removal of the previous clone was still
running when the new clone was made in the same folder, and deleted its build folder under it.
It was stopped, and the run in the table started from a fresh clone.

At 1dc00ca the groups took 1,548 s side by side; the release bench group ended last
(``signoff-bench`` 1,093 s, ``lanes8`` 280 s, ``mutant-proofs`` 175 s). The same ``signoff-bench``
took 333 s alone at b527c18: it shares the cores with the other groups. The layout group took
about 1,350 s. A run of 352cb27 with the steps in a row, on an otherwise idle machine, had
taken 35 minutes.

Not checked
-----------

- CI's own machine was not measured: its free space and cores are taken to be this machine's.
- The groups' build folders were found separate by reading the make targets (eco/eco1/eco.mk,
  tests/tests.mk, tests/formal.mk, tests/run_lanes8.sh), and two group runs passed; a race that
  these runs did not meet is not excluded.
