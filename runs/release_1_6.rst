.. ---------------------------------------------------------------------------
.. release_1_6.rst : release 1.6 record, RTL repairs
.. ---------------------------------------------------------------------------

====================================
Bayamo-DPD release 1.6 record
====================================

Release 1.6 repairs three defects of release 1.5's RTL (release notes,
section 9) and lays out all five levels again from the repaired RTL. This
record gives the commits, the tests of the repairs, the layout runs with
their sign-off and own checks, the release runs in a clean clone
(section 8), the fault targets on the new layouts (section 9), and what
was not done. Release 1.6 is commit 1dc1c69, tag v1.6.

1 What changed
==============

The commits of release 1.6 are given in the following table, each with
what it changed.

========  ==================================================================
Commit    Change
========  ==================================================================
63cfd0d   specification and interface: fourteen corrections where the RTL
          already behaved as they now say (documents only)
9062f41   thermal tracker: each window keeps the D with which it started;
          reference model and its test; thermal_tb's runs with D changed
          inside a window
3f30bd4   foreign reset flags: a plain flop after the cleared stages;
          flag_sync_tb; the crossing entries' reason
34ca98d   register block: transfers that meet an hclk reset are held and
          carried out, or answered ERROR; ahb_reset_tb in CI; two patches
          of tb/mutants and tb/variants rebased on the new lines
5aedd3e   specification, interface and integration notes of the three
          repairs; testbench notes
d01ec4d   1228.8 MHz branch: tree balance step 16 ps (runs QF7, QT8,
          withdrawn)
b2f0044   outline B: four delay buffers ahead of each branch's scan_en pin
855212f   1228.8 MHz branch: step 12 ps again, LVT BUFx4f as the delay
          buffer
00e7744   unit bench runs on the branch's new survivors 10, 97 and 106
b89393e   testbench notes, section 3.4: the draw's survivors
f35f718   base top's view guards (section 5)
a55ae63   chain files, spare lists, pictures and ``runs/signoff.csv``
d96a275   outline B's sizing comment
========  ==================================================================

The tops laid out again at f35f718, and outline B at d96a275, gave the
same final DEF and GDS as the runs of record (sha256).

The metal-only ECO trial (``eco/trial``, run ET6 on TE8's spares) and the
metal-only stage's scripts stay in the tree. Their trial runs on TE8's
layout, which the RTL builds up to commit 63cfd0d; neither ``make
signoff`` nor CI runs them.

2 Tests of the repairs
======================

Each repair has a test that fails on release 1.5's RTL (exported at
a770f78) and passes on the repaired RTL. The results are given in the
following table.

=====================  ==============================  ==================================
Test                   Release 1.5's RTL               Repaired RTL
=====================  ==============================  ==================================
thermal_tb, D changed  5 of 12 checks fail: Theta      12 of 12, Theta at most 8,160 and
inside a window        36,847 for d = 8,160            the window model matched
flag_sync_tb           18 of 18 checks fail: q falls   18 of 18
                       at the reset's fall and rises
                       one edge early
ahb_reset_tb           10 of 12 checks fail: 68 to     12 of 12; 126 and 201 transfers
                       312 transfers a check OKAY      taken while hresetn was low end
                       without effect                  ERROR (MISS lines)
Reference model test   fails (D fixed for a run)       passes
=====================  ==============================  ==================================

``tb/run_unit.sh`` also runs the thermal bench on
``thermal_tracker_live_depth.patch`` and the flag bench on
``reset_flag_sync_stage2.patch`` (the old rules put back) and on
``reset_flag_sync_23.patch`` (the top's default-draw mutant 23, which
sign-off's draw leaves as a survivor): each fails as it must. Sign-off's
function checks on the repaired RTL (``--only design,bench,coverage,
mutants`` at the base top): bench 18 of 18, coverage 3 of 3 (97.8% of
lines, 95.0% of branches), mutants 2 of 2 (28 of 30 and 18 of 20, four
survivors: 3, 23, 98 and 106). The four-state reset run passes 6 of 6.

3 Layout runs
=============

Every level was laid out from the repaired RTL in the project's folder,
at eight threads a stage. The runs are given in the following table, with
sign-off's worst setup and hold over every mode and corner in ps, and
global route's first count of gcell edges over the adjusted capacity,
each with free tracks.

====  ===============  =========  =======  =====  =====  ========  ==========================
Run   Level            Commit     Setup    Hold   Edges  Power mW  Result
====  ===============  =========  =======  =====  =====  ========  ==========================
F13   dpd_branch       5aedd3e    +33.9    +7.5   7      18.918    of record
TE9   bayamo_dpd       5aedd3e    +84.3    +12.9  6      58.090    of record
QF6   dpd_branch_1229  5aedd3e    +22.6    +9.6   5      21.475    shift port spread 26.5 ps
QT7   bayamo_dpd_1229  5aedd3e    +79.0    +12.0  4      65.560    on QF6, withdrawn
QF7   dpd_branch_1229  d01ec4d    +19.6    +12.2         21.408    withdrawn
QT8   bayamo_dpd_1229  d01ec4d    +119.3   +12.5         65.368    port spread 33.9 ps
QF8   dpd_branch_1229  855212f    +21.9    +9.9   0      21.385    of record
QT9   bayamo_dpd_1229  855212f    +114.1   +12.0  29     65.327    of record
OB5   bayamo_dpd_b     5aedd3e    +52.4    +12.8  59     58.027    scan_en -18.1 ps at the
                                                                   branch pins
OB6   bayamo_dpd_b     b2f0044    +63.0    +13.1  45     58.018    of record
====  ===============  =========  =======  =====  =====  ========  ==========================

Every run of the table ends on SIGNOFF PASS (28 items at a branch, 29 at
a top) with its power goal; the excerpts of the runs of record are in
``runs/release_1_6_signoff.txt``. Outline A's tops had 39 edges over the
adjusted capacity in release 1.5 (TE8) and outline B's 459 (OB2); with
the repaired netlist OB5's route stage took 42 s.

QF6. Its orx_clk tree led tx_clk by 15.6 ps at the tree, took the root
buffer (an RVT BUFx4) at the balance step of 12 ps, and drifted 15.6 ps
later than tx_clk by the final report (orx_clk +30.8, tx_clk +15.2 ps at
SS), so its port registers stood 26.5 ps behind the shift mean against
the 25 ps of the clock targets, and ``make signoff``'s clock measurement
failed the grade. QF7 and QT8 kept no root buffer (step 16 ps): the
branch passed (shift spread 11.3 ps), but the top's tree put the
branch's orx_clk port registers 33.9 ps behind its mean. QX1, QT8 with
one buffer ahead of each branch's orx_clk pin, put them 100 ps behind
with the base grade's RVT BUFx2 (81.7 ps at SS into the tree's first net)
and 51 ps with a BUFx12f; it was judged at its clock measurement alone.
QF8 takes an LVT BUFx4f as the delay buffer, about 0.6 times the BUFx4's
delay at SS: the branch's shift spread is 17.0 ps and QT9's worst port
spread 19.6 ps.

OB5. scan_en reached the main branch's pin by a short arm of its tree
beside the port, and its rise after the last capture pulse came 18.1 ps
early for the branch's hold at FF (16.8 ps on orx_clk, 20.1 ps on the tree
database), where outline A keeps 75 ps and more. OB6 puts four RVT
BUFx2 ahead of each branch's scan_en pin, with outline A's one BUFx2 at
its orx_clk pin.

The pictures are ``runs/bayamo_dpd_final.png``,
``runs/bayamo_dpd_small.png``, ``runs/dpd_branch_final.png``,
``runs/bayamo_dpd_b_final.png``, their placement and spare pictures, and
``runs/dpd_branch_1229_final.png`` and ``runs/bayamo_dpd_1229_final.png``.

4 Own checks
============

``make signoff`` ran the own checks of each grade and of outline B on the
runs of record; for the grade, ``make GRADE=1229 signoff-grade`` on QF8
and QT9, and for outline B ``make signoff-b`` on OB6. The results are
given in the following table.

==============================  ===================  ===================  ===================
Check                           Base (F13, TE9)      Grade (QF8, QT9)     Outline B (OB6)
==============================  ===================  ===================  ===================
Clock measurement and trial     no figure failing    no figure failing    no figure failing
Chains, SLVT share              pass; 0%, 0%         pass; 13.8%, 9.2%    pass; 0%
Flat timing, setup and hold     +33.9, +12.2 ps      +21.9, +9.9 ps       +33.9, +12.2 ps
scan_en timing, least margin    +37.7 ps (tree       +34.9 ps (tree       +25.4 ps (tree
                                database +66.7)      database +53.0)      database +32.3)
IR drop sum, VDD and VSS        2.10%, 1.93%         2.36%, 2.17%         1.98%, 1.90%
Flush                           5 and 17 items       5 and 17 items       17 items
Controllers' pulses, sweep      4 and 8 items        4 and 8 items        4 and 8 items
Spare distance                  4 of 4, largest      4 of 4, largest      4 of 4
                                16.28 um (branch)    15.69 um (branch)
Floorplan check                 53.57%, 55.24%       53.35%, 55.10%       53.03%, 1.2000:1
==============================  ===================  ===================  ===================

Each own check's exit was 0 in ``make signoff`` (base grade, at
5aedd3e), ``make GRADE=1229 signoff-grade`` (at 855212f) and ``make
signoff-b`` (at b2f0044). The worst clock figures are given in the
README's results table.

5 Hand-off
==========

``make handoff`` at f35f718 wrote and checked the views of both grades
and of outline B from the runs of record. With release 1.4's guards the
base top's Liberty views failed the arcs check: setup arcs up to 0.14 ps
(SS) and 0.12 ps (TT) and early clock-to-output arcs up to 0.31 ps (FF)
optimistic, 33 of 36 items. Commit f35f718 raises the base top's check
guard to 4.0 ps and takes 0.5 ps off its early arcs; the three tops laid
out again from it gave the same final DEF and GDS (sha256), and only the
base top's Liberty views changed. The checks then gave the following.

===============  =========================  ====================  ====================
Views of         Resolved constraints, LEF  Arcs                  Arcs over flat
                                                                  timing, ps
===============  =========================  ====================  ====================
base grade       102 of 102, 27 of 27       36 of 36              top +0.19 to +7.51,
                                                                  branch +0.24 to +4.55
1228.8 MHz       102 of 102, 27 of 27;      36 of 36              top +0.32 to +8.63,
                 pins 18 of 18                                    branch +0.18 to +4.43
outline B        102 of 102, 27 of 27       36 of 36              top +0.38 to +8.94,
                                                                  branch +0.30 to +4.50
===============  =========================  ====================  ====================

Outline B's views were delivered under the cell name ``bayamo_dpd_b``,
and the rename check found each of the 29 delivered files equal to its
checked source renamed. ``make -j3 handoff`` ended in exit 0.

6 CI
====

The test command (``bash scripts/ci.sh``, through ``.ci/run``) ran on a
clean clone of a55ae63 with an empty HOME, beside the hand-off runs: 21
of 21 steps passed in 1,697 s, the AHB reset bench among them (12 of 12
checks, 327 MISS transfers). The commits after a55ae63 change documents,
records and one comment of outline B's settings. A clean clone of 906df72, the
commit that adds this record, passed 21 of 21 steps again with an empty
HOME, in 1,597 s with nothing else running; the commit after it changes
this record and the sign-off excerpts' header only.

7 What failed or went unchecked
===============================

* ``metal-eco-fault`` was not run on release 1.6: it needs the metal-only
  trial's patch, which only the trial on TE8's spares makes (section 9).
* Release 1.6's layouts had no hash file before the release runs (section
  8): the clone's layouts are taken as the runs of record on the strength
  of their sign-off figures.
* A transfer taken while hresetn is low is answered ERROR and not carried
  out (ahb_reset_tb's MISS lines); from a random power-up state, in a
  system whose hready is the block's own hreadyout, the block can answer
  one ERROR with no transfer presented after the first reset.
* Outline B's spares take 3.35% of its cell area (1,380 spares, 153.92
  um2), against about 2%.

8 Release runs
==============

``scripts/release_runs.sh 1dc1c69 WORK`` ran in a clean clone of 1dc1c69
with an empty cache folder and HOME, from 17:47 to 22:11 UTC on
2026-12-25, on a machine whose cache held nothing of the project. Commit
1dc1c69 differs from the commits of the runs of record in the base top's
view guards (f35f718) and a comment of outline B's settings, which were
laid out again with the same final DEF and GDS (section 1), and in the
release script, documents and records. Its steps are given in the
following table.

=======================  ====  ======  =============================================
Step                     Exit  Time s  Result
=======================  ====  ======  =============================================
make signoff             0     10,801  all five levels built to GDS and views, SIGNOFF
                                       PASS at each, every own check of both grades
                                       and of outline B passed
make release-1.3.1-      0     2,307   release 1.3.1's layouts hash as runs F8, TE2,
check                                  QF2 and QT3, its own release checks pass
hashes                   0     2       the five levels' final DEF and GDS hashes,
                                       committed as ``runs/release_1_6.sha256``
make -j4 handoff         0     3,426   views of both grades and outline B written and
                                       checked, outline B's rename check
signoff --release        0     594 to  SIGNOFF PASS: dpd_branch 28, bayamo_dpd 29,
                               1,321   dpd_branch_1229 28, bayamo_dpd_1229 29,
                                       bayamo_dpd_b 29 items
release-1.3.1-pins and   0     3       both grades' abstracts against release
its fault                              1.3.1's pins, and the moved pin fails
=======================  ====  ======  =============================================

The hash check against a committed hash file did not run, since
1dc1c69 holds none: the hashes that this run wrote are the first for
release 1.6's layouts, and the project folder's files of the runs of
record were lost with the earlier machine's cache. Every figure of the
sign-off runs, both those of ``make signoff`` and those with
``--release``, came out as ``runs/signoff.csv`` records them for F13,
TE9, QF8, QT9 and OB6 (the record item, 18 of 18 at each level), among
them the worst setup and hold slack, power and routed wire length (for
example 62,984 um at dpd_branch and 153,713 um at bayamo_dpd), so the
clone's layouts are taken as those runs. The release runs' item lines are
in ``runs/release_1_6_signoff.txt``. The lock item reads N/A in the
clone, which has no lock folder beside it; ``signoff lock`` passes in
the project's folder.

9 Fault targets
===============

``scripts/fault_targets.sh`` (commit 47047bf) ran every fault target of
the own checks, the hand-off and the equivalence jobs on a copy of the
release clone's build folder, in a checkout of 47047bf, whose design and
flow files are those of 1dc1c69. A fault target passes only when its
check fails on the bad input that the target makes. The results are
given in the following table.

==================  ======  ==========================================================
Targets             Grades  Result
==================  ======  ==========================================================
Own checks          both    exit 0, each fails as it must: chains, chains-spare,
                            chains-used-spare, flush-branch, scan-gates, occ-gate,
                            occ-sweep, occ-pulse, flat-timing, scan-en-timing,
                            scan-en-timing-cts, spare-distance, ir-drop-sum, clocks,
                            vt, feed-points, xprop, check-top, equiv-branch and
                            ci-checks-spare (each with -fault), 40 runs
Hand-off            both    exit 0: handoff-faults (459 s), handoff-faults-1229
                            (556 s)
Grade only          grade   exit 0: spares-list-fault-1229,
                            spare-distance-fault-1229, flat-timing-grade-fault
Outline B           B       exit 0: check-top-b-fault; handoff-rename-fault exit 2 in
                            the copy, whose build had no delivered views, then exit
                            0 in the release clone (25 s)
Bench and proofs    one     exit 0: scan-en-summary, scale, timeout-bound,
                            added-checks, window-return, unit-mutant-gate,
                            unit-mutant-proofs (660 s), mutant-proofs, equiv-units,
                            unit-mutant-assumptions, constraints-base-check,
                            release-1.3.1-check, release-1.3.1-pins and trial-bench
                            (each with -fault)
==================  ======  ==========================================================

All 61 runs passed. The copy of the build was made while
``make -j4 handoff`` was still writing, so outline B's delivered views
were missing there, and ``handoff-rename-fault`` stopped on its own
guard ("run make handoff-b first"); it was run again in the release
clone once the hand-off had ended. The script was stopped during
``equiv-units-fault``, so that the rest could run beside the proofs:
that target and the five after it in the script's list were run one
after another by the same make commands in the same tree (with
``mutant-proofs-fault`` once more), with exit 0 each.
``metal-eco-fault`` was not run: it needs the metal-only trial's patch,
which only the trial on TE8's spares makes (commit 63cfd0d).
