.. ---------------------------------------------------------------------------
.. release_1_2.rst : the release runs of Bayamo-DPD 1.2
.. ---------------------------------------------------------------------------

==============================
Bayamo-DPD release 1.2 record
==============================

Release 1.2 is commit f0b517e. Its layout is that of runs F8 and TE2
(commit 3b7b255): the later commits changed documents, own checks, the
metal-only ECO stage and its trial, none of which a layout stage reads,
and the clean clone's rebuild gave the same DEF and GDS at both levels,
byte for byte, as given in the following table.

===========================  ================  ================
File                         F8 and TE2        Clean clone
===========================  ================  ================
dpd_branch final.def         10434b43c1d425b9  10434b43c1d425b9
bayamo_dpd final.def         ed812d74c194fe3a  ed812d74c194fe3a
dpd_branch final.gds         8f0c2f030f71c70e  8f0c2f030f71c70e
bayamo_dpd final.gds         6c42a029d2985cae  6c42a029d2985cae
===========================  ================  ================

The release runs were made from a clean clone of f0b517e, with an empty
cache folder as ``build/`` and an empty HOME, as given in the following
table. ``make -j4 handoff`` ran beside the branch's release run, and the
top's release run after both.

============================================  ======  ======  ==========================================
Run                                           Exit    Time s  Result
============================================  ======  ======  ==========================================
``make signoff``                              0       2,492   SIGNOFF PASS at both levels, every own
                                                              check passed
``make -j4 handoff``                          0       740     views written and checked: 70, 36 and
                                                              27 items passed
sign-off with ``--release``, dpd_branch       0       303     SIGNOFF PASS dpd_branch: 29 passed
sign-off with ``--release``, bayamo_dpd       0       667     SIGNOFF PASS bayamo_dpd: 30 passed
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
  check passed in runs F8 and TE2.
* rebuilt: the configurations list no committed view to compare with a
  rebuilt one.
* antenna: the kit has no antenna rules.
* faults: the configurations list no fault of their own. The project's
  own checks have their fault targets in the Makefile instead (the
  project's README, section 4).
* levels at the branch: the branch has no level below it.

Frozen passed at both levels against release 1.1's DEFs, which the clone
wrote again in its finish stage: the top from release 1.0's database,
rebuilt in the clone from commit 3044c62, with release 1.1's patch, and
the branch from the RTL. The record check compared every main figure
with ``runs/signoff.csv`` and passed at both levels.

2 Own checks
============

``make signoff`` ran release 1.0's rebuild and its hash check, the patch
of the top with its proof rounds, release 1.1's hash check, the spare
stage of both levels, the feed-point check, both sign-off runs and the
project's own checks, with the results given in the following table.

=========================  =================================================
Check                      Result
=========================  =================================================
Release 1.0 rebuild        both DEFs as release 1.0's, and the branch's
                           finish-stage DEF as release 1.0's
Patch proof                round 1: 91 endpoints found changed and forced;
                           round 2: equivalent, register by register
Release 1.1 rebuild        both finish-stage DEFs as those of F7 and TE1
Spare stage                clean in round 3 (branch) and round 4 (top), as
                           in F8 and TE2
Feed points                every point on an M7 strap of its net
Flush, branch and top      4 and 16 chains shifted through, 0 wrong cells
Flat timing                setup +30.0 ps, hold +11.6 ps, every mode at SS
                           and FF
scan_en timing             162 of 162 passed
Controllers, pulses        4 passed
Controllers, timed sweep   8 passed at SS and FF
Four-state reset           6 passed
Measurements               clocks, chains (spares as listed), SE on
                           scan_en, SLVT share: pass
=========================  =================================================

The spare distance check is not part of ``make signoff`` and was not run
in the clone. It fails on this layout, as the open items of release 1.2
list (Bayamo-DPD release notes, section 3).

3 Hand-off
==========

``make -j4 handoff`` wrote the views that the SoC takes, the spare lists
of both levels among them, to ``build/handoff`` and checked them. Each
mode's constraints, resolved to numbers per corner and read back with the
hand-off netlists and SPEF, gave sign-off's worst slack at every mode and
corner, and ``check_setup`` found unclocked registers only at the 46
listed spare flip-flops (70 passed). Every boundary arc of both levels'
Liberty views lay at or above flat timing at SS, TT and FF, 0.1 to 6.6 ps
pessimistic and within the 10 ps margin (36 passed). The LEF abstract
agreed with the GDS (27 passed).

4 CI
====

CI's command (``.ci/run``, which calls ``bash scripts/ci.sh``) passed on
a fresh clone of f0b517e with an empty HOME: 11 steps in 471 s. At
1ea7f65, before the metal-only stage was merged, it passed in 524 s.
