.. ---------------------------------------------------------------------------
.. release_1_4_1.rst : the release record of Bayamo-DPD 1.4.1
.. ---------------------------------------------------------------------------

===================================
Bayamo-DPD release 1.4.1 record
===================================

Release 1.4.1 documents release 1.4 (commit a424e4b) for chip
integration and the test team. It is the commit that holds this record
(tag v1.4.1). Its layouts were rebuilt from a clean clone of commit
8556b2d and its CI run made on a clean clone of commit 4bf0f22, which
adds to 8556b2d the CI script's and unit bench script's build jobs
alone. The commits after 4bf0f22 add this record, the README's CI times,
the wording of its scan chains' row and its tags' sentence, and
one-line first cells in tables of the tools README and the controller
sweep record. The runs of record stay those of release 1.4: F12, TE8,
QF5 and QT6, with the trial ET6.

1 What changed
==============

``git diff --stat a424e4b`` lists documents, run records, pictures, the
spare lists' and chain files' first lines, tests, equivalence jobs and
make comments and fault targets, as given in the following table. The
design files are those of release 1.4: ``git diff --stat a424e4b --
rtl constraints flow signoff design.json models tests tb/bayamo_tb.sv
tb/cases tools/synth.tcl tools/pnr_hooks.tcl tools/stages.tcl
tools/tools.mk tools/sim.sh tools/metal.mk tools/metal_hooks.tcl
tools/synth_metal.tcl scripts eco`` is empty.

=============================  ===============================================
Kind                           Files
=============================  ===============================================
Documents                      README.rst, doc/releases.rst (new),
                               doc/integration.rst, doc/handoff.rst,
                               tb/README.rst, doc/scan/README.rst,
                               doc/controllers.rst, doc/specification.rst
                               (sections 4.1, 4.4 and 9.1),
                               doc/design_review.rst (citations, two commits)
Run records                    runs/figures_1_4.rst (new), this record,
                               runs/release_1_4.rst and its hash and item
                               lists, runs/release_1_0.rst to
                               release_1_3_1.rst, runs/runs.rst,
                               runs/power_1_4.rst, runs/grade_1229.rst and
                               the placement, routing, spare and trial
                               records (citations and picture notes)
Pictures                       the grade's final layouts from QF5 and QT6;
                               QT3's kept as runs/bayamo_dpd_1229_qt3.png
Lists                          first line of the base grade's spare lists and
                               chain files (contents unchanged)
Tests                          tb/unit/engine_tb.sv, trap_tb.sv,
                               thermal_tb.sv, their mutant patches,
                               tb/run_unit.sh, the thermal tracker's seed-3
                               mutant patch
Equivalence jobs               tools/equiv.mk: branch seed 3, 103 job and the
                               assumptions fault target
Makefile, handoff.mk           chains-fault, the copy rules' header lines,
                               comments
CI script                      scripts/ci.sh builds the reset variants
                               side by side
=============================  ===============================================

The pictures, lists and chain files were drawn or copied from the
project folder's build, whose final DEF and GDS hash as
``runs/release_1_4.sha256`` lists. The grade's pictures were drawn by
the final picture rule's command, run by hand.

2 Fault targets on release 1.4
==============================

Every fault target of the own checks, of the hand-off and of the
equivalence jobs was run during release 1.4.1 on release 1.4's layouts
and views, in the release clone of a424e4b (at both grades where the
target takes a grade), and ``metal-eco-fault`` on trial ET6 in the
project folder. The results are given in the following table.

==================  ======  ==========================================================
Targets             Grades  Result
==================  ======  ==========================================================
chains-fault        both    exit 2: the check passed a clock gate off scan_en
Own checks          both    exit 0, each fails as it must: chains-spare,
                            chains-used-spare, flush-branch, scan-gates, occ-gate,
                            occ-sweep, occ-pulse, flat-timing, scan-en-timing,
                            scan-en-timing-cts, spare-distance, ir-drop-sum, clocks,
                            vt, feed-points, xprop, check-top, equiv-branch and
                            ci-checks-spare (each with -fault)
Hand-off            both    exit 0: handoff-faults (105 s), handoff-faults-1229
                            (127 s)
Grade only          grade   exit 0: spares-list-fault-1229,
                            spare-distance-fault-1229, flat-timing-grade-fault
Bench and proofs    one     exit 0: scan-en-summary, scale, timeout-bound,
                            added-checks, window-return, unit-mutant-gate,
                            unit-mutant-proofs, mutant-proofs, equiv-units,
                            constraints-base-check, release-1.3.1-check and
                            trial-bench (each with -fault)
Assumptions         one     exit 2: unit-mutant-assumptions-fault, whose jobs
                            ended in exit 1 as wanted, which a make of their own
                            returned as 2
Metal-only stage    base    exit 0: metal-eco-fault on ET6 (26 s)
==================  ======  ==========================================================

``chains-fault`` took the first SE connection of the branch's DEF off
scan_en, and since release 1.4 that is a clock gate's::

  check_chains passed a scan flop off scan_en
  make: *** [Makefile:485: chains-fault] Error 1

With the fault made to skip the clock gates (commit dcbf026) the target
passes at both grades in the project folder::

  FAIL scan_en does not reach u_write_port.sens_fields[30]$_DFF_P_ through buffers
  chains-fault: the wrong table and the flop off scan_en fail, as they must
  FAIL scan_en does not reach u_trap.rate[9]$_DFFE_PP_ through buffers
  chains-fault: the wrong table and the flop off scan_en fail, as they must

``unit-mutant-assumptions-fault`` runs its two jobs in its own recipe
since commit 00ec1b5 and passes (exit 1 after 0.43 s and 0.24 s).

3 Equivalence of the mutant jobs
================================

``make unit-mutant-proofs`` was run on release 1.4's RTL in the project
folder and ended in exit 2 after 1,796 s, a listed miss. The jobs'
results are given in the following table.

==================  ======  =======  ===================================
Job                 Exit    Time s   Verdict
==================  ======  =======  ===================================
106                 0       0.33     proved
seed2_13            0       0.50     proved
seed2_103           2       809      undecided, budget spent
seed2_5             2       607      undecided, budget spent
seed3_13            2       362      undecided, no relation found
seed3_103           0       0.29     proved
branch_seed1_103    0       9.75     proved
==================  ======  =======  ===================================

4 Unit benches
==============

``bash tb/run_unit.sh`` in the project folder passes 41 checks with 0
failed, the new benches ``trap_tb`` and ``thermal_tb`` among them, and
each bench fails on its mutant's patch as the script requires::

  PASS engine_tb_mutant109 the bench fails on the time-out flag kept through reset
  PASS trap_tb_mutant2 the bench fails on rate bit 7 dropped from the low partial product
  PASS thermal_tb_mutant28 the bench fails on E_TH bit 10 dropped from the excess
  PASS thermal_tb_mutant98 the bench fails on count bit 13 set in the increment
  41 passed, 0 failed

5 Sources of the README's figures
=================================

The README's figures come from the sources given in the following
table. Every sign-off figure is that of the run of record, and the
release clone's sign-offs with ``--release`` gave the same figures.

============================  ================================================================
README figures                Source
============================  ================================================================
Sign-off's figures            periods, slack, port skew, clock slew, IR drop per level, die
                              area, logic cells, power, latency, adaptation cycles, coverage
                              and mutants: the sign-off reports of runs F12, TE8, QF5 and QT6
                              and ``runs/signoff.csv``
Clock trees, chains, SLVT     ``make measure-branch`` and ``measure-top`` at both grades in
                              the release clone (Bayamo-DPD release 1.4 figures, sections 3.1
                              and 3.2)
Flat timing, scan_en, IR sum  ``make flat-timing``, ``scan-en-timing`` and ``ir-drop-sum``
                              in the release clone
Outline, utilization          the floorplan check on the clone's placed databases
                              (Bayamo-DPD release 1.4 figures, section 3.4)
Views against flat timing     ``make -j4 handoff`` in the release clone
Spares                        the finish stage's spare area over sign-off's cell area, and
                              ``make spare-distance-*``
Status and release steps      Bayamo-DPD release 1.4 run record, section 4
Hold buffers and trees        power tables after (runs F12, TE8, QF5, QT6)
Open items                    the testbench notes, hand-off views and integration notes, and
                              sections 2 to 4 of this record
CI step times                 section 6 of this record
============================  ================================================================

6 CI
====

The test command ran on a clean clone of 4bf0f22 with an empty cache
folder and an empty HOME (``.ci/run``), alone on the machine, with the
results given in the following table.

========================  ======  ======
Step                      Result  Time s
========================  ======  ======
model_selftest            passed  0
unit_benches              passed  57
signoff_top_function      passed  188
signoff_branch_function   passed  38
branch_place              passed  10
branch_checks             passed  2
branch_equivalence        passed  75
branch_early              passed  36
top_place                 passed  70
top_early                 passed  95
xprop_reset               passed  1
reset_tx_variants         passed  221
grade_top_function        passed  45
grade_branch_function     passed  37
grade_branch_place        passed  19
grade_branch_early        passed  48
grade_top_place           passed  93
grade_top_early           passed  103
========================  ======  ======

The run began at 17:31 UTC on 2026-12-24 and ended with ``18 passed, 0
failed`` and exit 0 after 1,139 s.

An earlier clean run on 8556b2d, side by side with the layout rebuild of
section 7, passed the same 18 steps in 1,328 s; the two new unit benches
and their mutants had brought the unit benches to 112 s there, so the
benches' and the reset variants' builds were made parallel.

7 Layouts
=========

``make gds-top gds-top-1229`` on a clean clone of 8556b2d, with an empty
cache folder and HOME, rebuilt all four levels in 426 s (2026-12-24 from
16:56 UTC) and ended in exit 0. Its eight final DEF and GDS files hash as
``runs/release_1_4.sha256`` lists::

  dpd_branch/final.def: OK
  dpd_branch/final.gds: OK
  bayamo_dpd/final.def: OK
  bayamo_dpd/final.gds: OK
  dpd_branch_1229/final.def: OK
  dpd_branch_1229/final.gds: OK
  bayamo_dpd_1229/final.def: OK
  bayamo_dpd_1229/final.gds: OK

The design files are those of a424e4b (section 1), so the layouts are
release 1.4's and no sign-off was run again for release 1.4.1.

8 What failed or went unchecked
===============================

* ``chains-fault`` and ``unit-mutant-assumptions-fault`` failed on
  release 1.4 as targets, each on a flaw of its own (section 2), and are
  mended. Release 1.4's own ``make signoff`` does not run fault targets,
  so neither flaw showed there.
* ``make unit-mutant-proofs`` ends in exit 2 (section 3), a listed miss,
  as the job of branch seed 3, 103 ends in exit 1 outside it.
* The branch's default-draw survivors 2, 28 and 98 and grade top seed
  2, 109 are killed by unit benches, and sign-off, which runs the locked
  testbench alone, still counts them as survivors.
* No sign-off, hand-off or release check was run again on the release
  1.4.1 commit: its layouts, views and sign-off runs are release 1.4's,
  and the layout rebuild of section 7 shows that its design files give
  them again. ``make signoff`` and ``make handoff`` were last run from a
  clean clone of a424e4b.
* The documents were read against HEAD's files and release 1.4's runs
  by section, and the citations of renumbered sections were brought to
  the new numbers; the five work-branch commits that some runs of
  releases 1.0 to 1.2 name are not in this repository's history and
  are said to be so in the release notes.
* The flow's comments in ``flow/*/grade_1229.tcl`` still give the grade's
  guards as raised from the base grade's earlier 1.0 ps, 3.0 ps and 0.7%.
  The flow files are inputs of the layouts' stamps and stay as release
  1.4 has them.
