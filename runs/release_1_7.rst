.. ---------------------------------------------------------------------------
.. release_1_7.rst : release 1.7 record, register block after hclk resets
.. ---------------------------------------------------------------------------

=============================
Bayamo-DPD release 1.7 record
=============================

Release 1.7 is commit 9461335, tag v1.7. It holds the repair of the
register block's answers after an hclk reset and the three tops laid out
again from it on release 1.6's branches: runs F13, TE11, QF8, QT10 and
OB7. The repair, its tests and the layout runs with their sign-off, own
checks and hand-off in the project's folder are given in the Bayamo-DPD
register block repair record. This record gives the commits since
release 1.6, the release runs in a clean clone (section 2), the fault
targets on the released layouts (section 3), and what failed or went
unchecked (section 4).

1 What changed
==============

Release 1.7 holds release 1.6 and the commits given in the following
table.

===========  ===============================================================
Commit       Change
===========  ===============================================================
fad952f      thermal_tb: a run with D changed at a window's first and last
             samples
47047bf      fault targets script (``scripts/fault_targets.sh``)
e0739d7      outline B's spare distance check: the allowed strip east of
             the branches follows release 1.6's die
705eac7      with the commits to dbe1484: register block repair,
             ahb_powerup_tb, documents, the base top's LVT BUFx2 at the
             branch pins, the reset variant rebased (register block repair
             record, section 1)
00c170f      1228.8 MHz top: view check guard 5.0 ps
9461335      specification 7.1, interface 3.1 and integration notes 3.2:
             seven hclk cycles of reset at power-up for a manager that
             shares hresetn, and the judging of a transfer taken at the
             fourth edge that samples hresetn high
===========  ===============================================================

The other commits change documents, records, chain files, spare lists,
pictures and ``runs/signoff.csv``. The runs of record are F13 and QF8
(release 1.6's branches), TE11 (7f83d21), QT10 and OB7 (705eac7, laid
out again at 7f83d21 with the same final DEF).

2 Release runs
==============

``HASHES=runs/release_1_7.sha256 scripts/release_runs.sh 9461335 WORK``
ran in a clean clone of 9461335 with an empty cache folder and HOME,
from 07:29 to 12:20 UTC on 2026-12-26. The machine's cache held the
project's folder, which the clone does not read. The fault targets of
section 3 and a CI run ran beside it. Its steps are given in the
following table.

=======================  ====  ======  =============================================
Step                     Exit  Time s  Result
=======================  ====  ======  =============================================
make release-1.3.1-      2     462     stopped before any layout: the first round
check                                  of the top's patch proof listed only part of
                                       the differences (below)
make signoff             0     13,249  all five levels built to GDS and views, SIGNOFF
                                       PASS at each, every own check of both grades
                                       and of outline B passed
hashes                   0     2       the five levels' final DEF and GDS hashes,
                                       committed as ``runs/release_1_7.sha256``
make -j4 handoff         0     2,907   views of both grades and outline B written and
                                       checked, outline B's rename check
signoff --release        0     543 to  SIGNOFF PASS: dpd_branch 28, bayamo_dpd 29,
                               1,115   dpd_branch_1229 28, bayamo_dpd_1229 29,
                                       bayamo_dpd_b 29 items
release-1.3.1-pins and   0     5       both grades' abstracts against release
its fault                              1.3.1's pins, and the moved pin fails
=======================  ====  ======  =============================================

Release 1.3.1's rebuild failed in the script's first step. It patches
release 1.0's top layout to its own netlist, and the patch's equivalence
proof (commit 91240e2's patch loop) forces the endpoints that a first
failing round lists; the equivalence check listed 45 of the differences,
marked the list as partial, and the loop stopped, as it must on a
partial list. The same job, run by hand 26 times on the loaded machine
at 1, 8, 12 and 16 threads, gave the full list of 91 three times and a
partial one (45, 68 or 69 points) in the rest. The step was run again by
hand in the clone, by the same command: tries 2 to 7 stopped in the same
way (42 to 62 s each), and try 8, started at 07:50, found 91, proved the
patch in its second round and ended in exit 0 after 2,839 s with release
1.3.1's layouts hashing as runs F8, TE2, QF2 and QT3 and its own release
checks passing. The script's final status is 1 for the first try alone.
Commit 90b76d8, after the release, makes ``release-1.3.1`` run 1.3.1's
build again, up to five times, when the list is partial; the hashes
judge the result as before. That rule has not yet been run.

Every figure of the sign-off runs, those of ``make signoff`` and those
with ``--release``, came out as ``runs/signoff.csv`` records them for
F13, TE11, QF8, QT10 and OB7 (the record item, 18 of 18 at each level).
The clone's final DEF and GDS of all five levels hash as those of the
runs of record in the project's folder, and the branches' as
``runs/release_1_6.sha256`` gives them. ``runs/release_1_7.sha256`` holds
the hashes that this run wrote. The release runs' item lines are in
``runs/release_1_7_signoff.txt``. The lock item reads N/A in the clone,
which has no lock folder beside it; ``signoff lock`` passes in the
project's folder.

A clean clone of 90b76d8 (release 1.7 with the release 1.3.1 rebuild's
retry and the documents brought to its layouts) passed the test
command's 21 steps with an empty HOME in about 1,890 s, beside the
release runs.

3 Fault targets
===============

``scripts/fault_targets.sh`` ran every fault target of the own checks,
the hand-off and the equivalence jobs in a checkout of 9461335 on a copy
of the project's build folder, whose final DEF and GDS of all five
levels hash as the release clone's, from 07:41 to 09:49 UTC, beside the
release runs. A fault target passes only when its check fails on the bad
input that the target makes. The results are given in the following
table.

==================  ======  ==========================================================
Targets             Grades  Result
==================  ======  ==========================================================
Own checks          both    exit 0, each fails as it must: chains, chains-spare,
                            chains-used-spare, flush-branch, scan-gates, occ-gate,
                            occ-sweep, occ-pulse, flat-timing, scan-en-timing,
                            scan-en-timing-cts, spare-distance, ir-drop-sum, clocks,
                            vt, feed-points, xprop, check-top, equiv-branch and
                            ci-checks-spare (each with -fault), 40 runs
Hand-off            both    exit 0: handoff-faults (516 s), handoff-faults-1229
                            (580 s)
Grade only          grade   exit 0: spares-list-fault-1229,
                            spare-distance-fault-1229, flat-timing-grade-fault
Outline B           B       exit 0: check-top-b-fault, handoff-rename-fault
Bench and proofs    one     exit 0: scan-en-summary, scale, timeout-bound,
                            added-checks, window-return, unit-mutant-gate,
                            mutant-proofs, equiv-units, unit-mutant-assumptions,
                            constraints-base-check, release-1.3.1-check,
                            release-1.3.1-pins and trial-bench (each with -fault);
                            unit-mutant-proofs-fault exit 2, then exit 0
==================  ======  ==========================================================

60 of the 61 runs passed at once. ``unit-mutant-proofs-fault`` ended in
exit 2: the equivalence check of the late time-out count used up its
budget after 834 s with no answer (release 1.6: 660 s), on the machine
loaded by the release sign-off and the CI run, and the target fails on
any exit but 1. Run again by the same make command, beside the release
clone's own checks of outline B, it ended in exit 0 after 724 s, the
late count failing as it must.
``metal-eco-fault`` was not run: it needs the metal-only trial's patch,
which only the trial on TE8's spares makes.

4 What failed or went unchecked
===============================

* The script's release 1.3.1 step failed on a partial list of
  differences and was run again by hand until the list was whole
  (section 2); the equivalence check's list of differences varies from
  run to run of the same job. The metal-only stage's patch loop
  (``make metal-eco``) stops on a partial list in the same way; it was
  not run.
* ``unit-mutant-proofs-fault`` needed a second run (section 3), and
  ``metal-eco-fault`` was not run.
* The items that the README lists as open on main stand for this release:
  among them, the tops' netlists are not proved equal to the RTL as a
  whole, ``make unit-mutant-proofs`` was not run again after its exit 2
  at release 1.4.1, and ahb_powerup_tb deposits no power-up state into
  the hclk root's flops, so the seven hclk cycles of reset at power-up
  that the integration notes give are not run by a project test.
