.. ---------------------------------------------------------------------------
.. release_1_3_1.rst : the release runs of Bayamo-DPD 1.3.1
.. ---------------------------------------------------------------------------

================================
Bayamo-DPD release 1.3.1 record
================================

Release 1.3.1 is commit 91240e2 (tagged v1.3.1 in this repository). It
corrects the testbench's tx_clk reset check to the specification's
readiness rule and adds tests and proofs for surviving mutants, with no
RTL or layout change, so that the 1228.8 MHz grade's top is signed off
(Bayamo-DPD release notes, section 5). The release runs were made in a clean clone of
91240e2, with an empty cache folder as ``build/`` and an empty HOME.
``make THREADS=8 signoff`` ran first, and then ``make -j4 handoff`` beside
the sign-off runs with ``--release`` at all four levels, one after the
other.

1 Layouts
=========

The clean clone rebuilt every level from the committed files. ``make
signoff`` checked release 1.0's DEFs (rebuilt from its own commit),
release 1.1's finish DEFs, and the final DEFs of releases 1.2 and 1.3
against the hashes of their runs of record (F7 and TE1, F8 and TE2, QF2
and QT3), and every one was equal. The first 16 hex digits of each final
file's SHA-256 are given in the following table.

=============================  =================  =================
File                           Runs of record     Clean clone
=============================  =================  =================
dpd_branch final.def           10434b43c1d425b9   10434b43c1d425b9
bayamo_dpd final.def           ed812d74c194fe3a   ed812d74c194fe3a
dpd_branch final.gds           8f0c2f030f71c70e   8f0c2f030f71c70e
bayamo_dpd final.gds           6c42a029d2985cae   6c42a029d2985cae
dpd_branch_1229 final.def      d5004973939533f3   d5004973939533f3
bayamo_dpd_1229 final.def      f820dc16abe8320f   f820dc16abe8320f
dpd_branch_1229 final.gds      b669b6544d7aef0b   b669b6544d7aef0b
bayamo_dpd_1229 final.gds      3c7565b970fae0f7   3c7565b970fae0f7
=============================  =================  =================

2 Runs
======

The runs ended as given in the following table.

============================================  ======  ======  ==============================================
Run                                           Exit    Time s  Result
============================================  ======  ======  ==============================================
``make signoff``                              0       5,225   release 1.0 to 1.3 checks and the base
                                                              grade's constraints read back passed; SIGNOFF
                                                              PASS at all four levels (section 3), every
                                                              own check passed at both grades
``make -j4 handoff``                          0       1,468   both grades written and checked: 102, 36
                                                              and 27 items passed at the base grade, 102,
                                                              36, 27 and 18 at the grade
sign-off with ``--release``, dpd_branch       0       425     SIGNOFF PASS, 29 passed
sign-off with ``--release``, bayamo_dpd       0       752     SIGNOFF PASS, 30 passed
sign-off with ``--release``, dpd_branch_1229  0       334     SIGNOFF PASS, 27 passed
sign-off with ``--release``, bayamo_dpd_1229  0       672     SIGNOFF PASS, 29 passed, the record item
                                                              among them
============================================  ======  ======  ==============================================

3 Sign-off verdicts
===================

The verdict lines of the clean clone's runs:

::

  SIGNOFF PASS dpd_branch: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS bayamo_dpd: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS dpd_branch_1229: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS bayamo_dpd_1229: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  (--release) the same four lines, with the same counts

The lock item reads not applicable in a clone with no locked copy beside
it; it passes in the project's own folder, so the counts are one lower
than in runs F10, TE4 and QF3. QT4 has the same count, because its
record item was not applicable under ``--record``. Run QT4 wrote the grade top's
figures to ``runs/signoff.csv`` with ``--record``; they equal those of
run QT3, and the clean clone's record items passed against them.

4 Own checks
============

At both grades every own check of ``make signoff`` passed in the clean
clone: the release checks of 1.0 to 1.3, the base grade's constraints
read back, the feed points, the IR drop sums (base grade 2.48% and
2.28%, grade 2.80% and 2.57% on VDD and VSS), both flushes (5 and 17
passed), flat timing (12 passed), the controllers' pulse tests and sweep
(4 and 8 passed), scan_en as a signal (162 passed), the four-state reset
run (6 passed) and the measurements; at the grade also scan_en on the
clock-tree databases (162 passed) and the spare distance of both levels
(4 and 4 passed, the branch's largest distance 15.58 um, the top's
largest 49.65 um in the allowed strip east of the branches).

5 What was not run
==================

``make release-1.2-rebuild-check`` was not run for this release; its
last run is in the release 1.3 record, section 5, and ``make
release-1.2-check`` passed in the clean clone. The metal-only trial's
sign-off on the grade was not run.
