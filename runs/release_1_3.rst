.. ---------------------------------------------------------------------------
.. release_1_3.rst : the release runs of Bayamo-DPD 1.3
.. ---------------------------------------------------------------------------

==============================
Bayamo-DPD release 1.3 record
==============================

Release 1.3 is commit c666f81. It adds the 1228.8 MHz speed grade
(levels ``dpd_branch_1229`` and ``bayamo_dpd_1229``) beside the base
grade, which is release 1.2. The release runs were made in a clean
clone of c666f81, with an empty cache folder as ``build/`` and an empty
HOME. ``make THREADS=8 signoff`` ran first, and then ``make -j4 handoff``
beside the sign-off runs with ``--release`` at both of the grade's levels,
one after the other.

1 Layouts
=========

The clean clone rebuilt every level from the committed files and gave the
same DEF and GDS as the project's build, byte for byte: the base grade
those of runs F8 and TE2, the grade those of runs QF2 and QT3. The
first 16 hex digits of each file's SHA-256 are given in the following
table.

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
``make signoff``                              2       4,349   base grade: release-1.0, 1.1 and 1.2 checks,
                                                              constraints read back, SIGNOFF PASS at both
                                                              levels (29 and 30 items, section 3), every
                                                              own check passed; grade: SIGNOFF PASS
                                                              at dpd_branch_1229, SIGNOFF OPEN at
                                                              bayamo_dpd_1229, every own check passed
``make -j4 handoff``                          0       1,008   both grades written and checked: 102, 36
                                                              and 27 items passed at the base grade, 102,
                                                              36, 27 and 18 at the grade
sign-off with ``--release``, dpd_branch_1229  0       253     SIGNOFF PASS dpd_branch_1229: 27 passed
sign-off with ``--release``, bayamo_dpd_1229  1       590     SIGNOFF FAIL bayamo_dpd_1229: 25 passed;
                                                              failed: bench, coverage, mutants, gatesim
============================================  ======  ======  ==============================================

``make signoff`` exits 2 because the grade's top ends on SIGNOFF OPEN,
and the top's release run fails because the release bars allow no open
item. Both rest on the one cause that ``signoff/pending`` gives: the
locked testbench's run reset_tx fails at the grade's bench period of
808 ps (Bayamo-DPD release notes, section 4; design review H4), and coverage, mutants and
the netlist runs need that run to pass. Every other item of the top's
release run passed, the record item among them: the figures equal those
that run QT3 wrote to ``runs/signoff.csv``. Release 1.3 is therefore not
signed off at ``bayamo_dpd_1229``.

3 Sign-off verdicts
===================

The verdict lines of the clean clone's runs:

::

  SIGNOFF PASS dpd_branch: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS bayamo_dpd: 30 passed; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF PASS dpd_branch_1229: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN bayamo_dpd_1229 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: lock, frozen, antenna, rebuilt, faults
  (--release) SIGNOFF PASS dpd_branch_1229: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, goals, faults
  (--release) SIGNOFF FAIL bayamo_dpd_1229 (not signed off): 25 passed; failed: bench, coverage,
    mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, faults

The lock item reads not applicable in a clone with no locked copy beside
it; it passes in the project's own folder. At the base grade the counts
are one lower than in runs F9 and TE3 for that reason.

4 Own checks
============

At both grades every own check of ``make signoff`` passed in the clean
clone: the feed points, the IR drop sums (base grade 2.48% and 2.28%,
grade 2.80% and 2.57% on VDD and VSS), both flushes (5 and 17 passed),
flat timing (12 passed), the controllers' pulse tests and sweep (4 and 8
passed), scan_en as a signal (162 passed), the four-state reset run (6
passed) and the measurements; at the grade also scan_en on the
clock-tree databases (162 passed) and the spare distance of both levels
(4 and 4 passed, the branch's largest distance 15.58 um).

5 Release 1.2
=============

``make release-1.2-rebuild-check``, run in the project's build at commit
70feb28, rebuilt release 1.2 from its commit f0b517e in a tree of its own
(with release 1.0 rebuilt inside it) and found both final DEFs equal to
those of runs F8 and TE2, in 868 s at four threads.
