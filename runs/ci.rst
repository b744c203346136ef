==
CI
==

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
