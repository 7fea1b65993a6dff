.. ---------------------------------------------------------------------------
.. release_1_4.rst : the release runs of Bayamo-DPD 1.4
.. ---------------------------------------------------------------------------

=================================
Bayamo-DPD release 1.4 run record
=================================

Release 1.4 is released from commit a424e4b (tag v1.4), whose clean
clone passed every release step (section 4). This record gives every
release run of release 1.4, each from a clean clone of a commit with an
empty cache folder as ``build/`` and an empty HOME, by
``scripts/release_runs.sh`` (from d83757b on; the first clone ran the
same steps by the script of a70e63f). Each step's exit status and wall
time come from the script's ``steps.txt``. Sections 1 to 3 give the
earlier clones, which did not release.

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
flushes 5 and 17 items (4 and 16 chains); flat timing 12 of 12; controllers 4 and 8;
scan_en 228 of 228 on the final layouts and on the tree databases at
both grades; spare distance 4 of 4 at each level (branch largest 16.17
and 16.47 um, top 51.33 and 50.03 um in the allowed strip); four-state
reset 6 of 6. The failing hand-off rows are given in the hand-off
views, section 4.2.

3 Clones of 5944ad4 and e8ba2b2
===============================

The clone of 5944ad4 held run TE7 (the base top on branch views with
raised guards) and was stopped during its layouts once the clock-tree
trial of TE7 was seen to fail the port bar in the project's folder. The
clone of e8ba2b2 (the branch's guard on the hand-off's copy alone) was
stopped during its layouts once that scheme was seen to fail the
hand-off's check that its views are those that sign-off read.

4 Clone of a424e4b: the release
===============================

The clone holds runs F12, TE8, QF5 and QT6. It ran from 10:23 to 12:29
UTC on 2026-12-24, with ``make THREADS=8 signoff`` beside ``make
release-1.3.1-check``, then ``make -j4 handoff`` beside the four sign-off
runs with ``--release`` one at a time, then the pin check against
release 1.3.1.

=======================================  ====  ======  ===============================================
Step                                     Exit  Time s  Result
=======================================  ====  ======  ===============================================
``make release-1.3.1-check``             0     1,552   release 1.3.1 rebuilt from 91240e2; its release
                                                       1.0 to 1.3 checks pass and its DEFs hash as
                                                       runs F8, TE2, QF2 and QT3
``make signoff``                         0     5,307   SIGNOFF PASS at all four levels (28, 29, 28
                                                       and 29 items, record items among them), every
                                                       own check passed at both grades
sign-off ``--release``, dpd_branch       0     313     SIGNOFF PASS, 28 passed
sign-off ``--release``, bayamo_dpd       0     854     SIGNOFF PASS, 29 passed
sign-off ``--release``, dpd_branch_1229  0     419     SIGNOFF PASS, 28 passed
sign-off ``--release``, bayamo_dpd_1229  0     653     SIGNOFF PASS, 29 passed
``make -j4 handoff``                     0     1,399   both grades: constraints against sign-off 102
                                                       of 102, views against flat timing 36 of 36,
                                                       LEF 27 of 27; the grade's pins against the
                                                       base grade 18 of 18
``make release-1.3.1-pins`` and fault    0     2       pins 36 of 36 against release 1.3.1's
                                                       abstracts at both grades; the moved pin fails
=======================================  ====  ======  ===============================================

Figures of the four levels, as the clone's sign-off gave them (the same
as the runs of record, which the record items compare):

===============  ======  ==========  ========  ==========  =========  ========
Level            Cells   Cell area   Power     Period      Setup      Hold
                 (syn.)  um2         mW        ns          ps         ps
===============  ======  ==========  ========  ==========  =========  ========
dpd_branch       12,540  2,117.8     18.867    0.90422     +16.6      +8.5
bayamo_dpd       22,905  4,417.2     58.004    0.90422     +99.3      +10.0
dpd_branch_1229  12,462  2,131.1     21.435    0.8138      +18.7      +10.4
bayamo_dpd_1229  23,014  4,388.6     65.426    0.8138      +49.5      +11.9
===============  ======  ==========  ========  ==========  =========  ========

Own checks at both grades, from the clone's ``make signoff``: IR drop
sums 2.09% and 1.92% (base), 2.36% and 2.17% (grade) on VDD and VSS
against 3%; flushes 5 and 17 items (4 and 16 chains); flat timing 12 of 12; controllers
4 and 8; scan_en 228 of 228 on the final layouts and on the tree
databases; spare distance 4 of 4 at each level (branch largest 16.17
and 16.47 um, top 50.14 and 50.03 um in the allowed strip); four-state
reset 6 of 6. Each level's sign-off lock item reads not applicable in
the clone, which has no locked copy beside it; ``signoff lock`` passes in
the project's folder.

Every final DEF and GDS of the clone hashes as the same file in the
project's folder, where runs F12, TE8, QF5 and QT6 were made:
runs/release_1_4.sha256 lists them (``cd build && sha256sum --strict -c
$OLDPWD/runs/release_1_4.sha256``). runs/release_1_4_signoff.txt holds the
item lines of the four sign-off runs with ``--release``.
