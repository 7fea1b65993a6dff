.. ---------------------------------------------------------------------------
.. release_1_4.rst : the release runs of Bayamo-DPD 1.4 so far
.. ---------------------------------------------------------------------------

=================================
Bayamo-DPD release 1.4 run record
=================================

Release 1.4 is not released. This record gives the release runs made so
far, each from a clean clone of a commit with an empty cache folder as
``build/`` and an empty HOME, by ``scripts/release_runs.sh`` (from
d83757b on; the first clone ran the same steps by the script of
a70e63f). Each step's exit status and wall time come from the script's
``steps.txt``.

1 Clone of a70e63f
==================

``make signoff`` stopped after 279 s in the base grade's constraint
read-back: the variable naming release 1.2's commit had gone with the
older release checks, and the project's folder still held the extracted
constraints from an earlier session. Commit d83757b names it again.

2 Clone of d83757b
==================

=======================================  ====  ======  ===============================================
Step                                     Exit  Time s  Result
=======================================  ====  ======  ===============================================
``make release-1.3.1-check``             0     1,989   release 1.3.1 rebuilt from 91240e2; its release
                                                       1.0 to 1.3 checks pass and its DEFs hash as
                                                       runs F8, TE2, QF2 and QT3
``make signoff``                         0     6,124   SIGNOFF PASS at all four levels (28, 29, 28
                                                       and 29 items, record items among them), every
                                                       own check passed at both grades
sign-off ``--release``, dpd_branch       0     352     SIGNOFF PASS, 28 passed
sign-off ``--release``, bayamo_dpd       0     746     SIGNOFF PASS, 29 passed
sign-off ``--release``, dpd_branch_1229  0     439     SIGNOFF PASS, 28 passed
sign-off ``--release``, bayamo_dpd_1229  0     821     SIGNOFF PASS, 29 passed
``make -j4 handoff``                     2     1,454   the grade passed (102, 36, 27 and 18 items);
                                                       the base grade's views failed 5 of 36 rows
``make release-1.3.1-pins`` and fault    2     2       pins 36 of 36 passed; the fault target failed
                                                       on a flaw of its own (mended in 0744ad2)
=======================================  ====  ======  ===============================================

The record items passed, so the clean clone gave every figure of runs
F12, TE6, QF5 and QT6 again. The lock item reads not applicable in a
clone with no locked copy beside it. Own checks at both grades: IR drop
sums 2.09% and 1.92% (base), 2.36% and 2.17% (grade) on VDD and VSS;
flushes 5 and 17 chains; flat timing 12 of 12; controllers 4 and 8;
scan_en 228 of 228 on the final layouts and on the tree databases at
both grades; spare distance 4 of 4 at each level (branch largest 16.17
and 16.47 um, top 51.33 and 50.03 um in the allowed strip); four-state
reset 6 of 6. The failing hand-off rows are given in the hand-off
notes, section 8.

3 Clones of 5944ad4 and e8ba2b2
===============================

The clone of 5944ad4 held run TE7 (the base top on branch views with
raised guards) and was stopped during its layouts once the clock-tree
trial of TE7 was seen to fail the port bar in the project's folder. The
clone of e8ba2b2 (the branch's guard on the hand-off's copy alone) was
stopped during its layouts once that scheme was seen to fail the
hand-off's check that its views are those that sign-off read.

4 Still to run
==============

The release runs of the commit that holds run TE8 (base top) with runs
F12, QF5 and QT6: ``scripts/release_runs.sh COMMIT FOLDER``, about two
and a half hours. TE8 passed its sign-off, every own check of the base
grade and ``make handoff-base`` in the project's folder only.
