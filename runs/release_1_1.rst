.. ---------------------------------------------------------------------------
.. release_1_1.rst : the release runs of Bayamo-DPD 1.1
.. ---------------------------------------------------------------------------

==============================
Bayamo-DPD release 1.1 record
==============================

Release 1.1 is commit 60f6b11. Its layout is that of runs F7 and TE1
(commit e25c324): the later commits changed documents, the top's timing
views, and the list of synthesized cells that the patched top keeps for
its unit counts, and the clean clone's rebuild gave the same DEF and GDS
at both levels, byte for byte. The release runs were made from a clean
clone of 60f6b11, with an empty cache folder as ``build/`` and an empty
HOME, as given in the following table, one after another but for the
serial ``make handoff``, which ran beside the top's release run.

============================================  ======  ======  ==========================================
Run                                           Exit    Time s  Result
============================================  ======  ======  ==========================================
``make signoff``                              0       1,873   SIGNOFF PASS at both levels, every own
                                                              check passed
``make -j4 handoff``                          2       1       stopped: the top's LEF copied before
                                                              the views rule wrote it
``make handoff``, serial                      0       1,912   views written and checked: 61, 36 and
                                                              27 items passed
sign-off with ``--release``, dpd_branch       0       260     SIGNOFF PASS dpd_branch: 29 passed
sign-off with ``--release``, bayamo_dpd       0       629     SIGNOFF PASS bayamo_dpd: 30 passed
============================================  ======  ======  ==========================================

1 Sign-off with the release bars
================================

The release runs end as given in the following lines:

::

  SIGNOFF PASS dpd_branch: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS bayamo_dpd: 30 passed; not applicable: lock, antenna, rebuilt, faults

The items that do not apply are these:

* lock: the clone stands in a folder with no locked copy beside it, so
  the run had nothing to compare. In the project's own folder the lock
  check passed in runs F7 and TE1.
* rebuilt: the configurations list no committed view to compare with a
  rebuilt one.
* antenna: the kit has no antenna rules.
* faults: the configurations list no fault of their own. The project's
  own checks have their fault targets in the Makefile instead (the
  project's README, section 4).
* levels at the branch: the branch has no level below it.

Frozen passed at both levels: the top against release 1.0's DEF, rebuilt
in the clone from commit 3044c62, and the branch against release 1.0's
branch in every item. The record check compared every main figure with
``runs/signoff.csv`` and passed at both levels.

2 Own checks
============

``make signoff`` ran release 1.0's rebuild and its hash check, the patch
of the top with its proof round, the feed-point check, both sign-off
runs and the project's own checks, with the results given in the
following table.

=========================  =================================================
Check                      Result
=========================  =================================================
Release 1.0 rebuild        both DEFs as release 1.0's, and this tree's
                           branch DEF as release 1.0's
Patch proof                round 1: 91 endpoints found changed and forced;
                           round 2: equivalent, register by register
Feed points                every point on an M7 strap of its net
Flush, branch and top      4 and 16 chains shifted through, 0 wrong cells
Flat timing                setup +30.0 ps, hold +11.6 ps, every mode at SS
                           and FF
scan_en timing             108 of 108 passed
Controllers, pulses        4 passed
Controllers, timed sweep   8 passed at SS and FF
Four-state reset           6 passed
Measurements               clocks, chains, SE on scan_en, SLVT share: pass
=========================  =================================================

3 Hand-off
==========

``make handoff`` wrote the views that the SoC takes to ``build/handoff``
and checked them. Each mode's constraints, resolved to numbers per
corner and read back with the hand-off netlists and SPEF, gave sign-off's
worst slack at every mode and corner (61 passed). Every boundary arc of
both levels' Liberty views lay at or above flat timing at SS, TT and FF,
0.1 to 7.9 ps pessimistic and within the 10 ps margin (36 passed), with
the same report as in the project's own folder. The LEF abstract agreed
with the GDS (27 passed).

The first call, with ``-j4``, stopped within a second: under parallel make
the hand-off's copy of the top's LEF ran before the views rule had
written it, since the hand-off reads the build and never makes it. The
call was repeated serially in the same clone and passed. Commit 02579aa,
after the release, makes ``make handoff`` build the layout and views
first and only then copy and check them. In the same clone at commit
b3e6264, with the top's views and the hand-off folder deleted first,
``make -j4 handoff`` rebuilt the views, then passed 61, 36 and 27 items
in 667 s.

4 CI
====

CI's command (``.ci/run``, which calls ``bash scripts/ci.sh``) passed on
a fresh clone with an empty HOME: 11 steps in 6 minutes 15 seconds at
commit 02579aa, and in 6 minutes 19 seconds at 8cdac83. It runs the new
bench runs timeout and abort_point through sign-off's bench, coverage and
mutant checks.
