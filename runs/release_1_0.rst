.. ---------------------------------------------------------------------------
.. release_1_0.rst : the release runs of Bayamo-DPD 1.0
.. ---------------------------------------------------------------------------

==============================
Bayamo-DPD release 1.0 record
==============================

Release 1.0 is commit 3044c62. Its layout is that of runs F6 and TF5
(commit 9dc7458): the later commits changed documents, records and one
comment of the top's grid script, and a rebuild of the top with that
comment gave the same DEF. The release runs were made from a clean clone
of 3044c62, with an empty cache folder as ``build/`` and an empty HOME,
one after another on eight threads, as given in the following table.

============================================  ======  ======  ==========================================
Run                                           Exit    Time s  Result
============================================  ======  ======  ==========================================
``make signoff``                              0       1,201   SIGNOFF PASS at both levels, every own
                                                              check passed
``make handoff``                              0       904     views written; constraints 61 passed,
                                                              Liberty arcs 2 passed, LEF 27 passed
sign-off with ``--release``, dpd_branch       0       257     SIGNOFF PASS dpd_branch: 27 passed
sign-off with ``--release``, bayamo_dpd       0       526     SIGNOFF PASS bayamo_dpd: 29 passed
============================================  ======  ======  ==========================================

1 Sign-off with the release bars
================================

Both release runs end on SIGNOFF PASS, as given in the following lines:

::

  SIGNOFF PASS dpd_branch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS bayamo_dpd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The items that do not apply are these:

* lock: the clone stands in a folder with no locked copy beside it, so
  the run had nothing to compare. In the project's own folder the lock
  check passed in runs F6 and TF5.
* frozen, rebuilt: the configurations freeze no file and list no
  committed view to compare with a rebuilt one.
* antenna: the kit has no antenna rules.
* faults: the configurations list no fault of their own. The project's
  own checks have their fault targets in the Makefile instead (the
  project's README, section 4).
* levels and goals at the branch: the branch has no level below it and
  no goal.

The record check compared every main figure with ``runs/signoff.csv``
and passed (18 of 18 items at the top). The top's figures were setup
+82.3 ps, hold +11.7 ps, 77.5 mW, 155,597 um of wire and a die of
19,450 um2, as in run TF5.

2 Own checks
============

``make signoff`` ran the feed-point check, both sign-off runs and the
project's own checks, with the results given in the following table.

=========================  =================================================
Check                      Result
=========================  =================================================
Feed points                every point on an M7 strap of its net
Flush                      branch 4 chains, top 16 chains, 0 wrong cells;
                           every scan flop on one chain
Flat timing                12 passed: setup +30.0 ps, hold +11.6 ps, both
                           inside a branch
Controllers, pulses        4 passed, narrowest phase 50.00%
Controllers, timed sweep   8 passed at SS and FF, narrowest phase 49.89%
Four-state reset           6 passed
Measurements               clocks, chains with SE on scan_en, SLVT share:
                           no failure
=========================  =================================================

3 Hand-off views
================

``make handoff`` wrote the GDS, both routed netlists, SPEF of both levels
at SS, TT and FF, the nine resolved constraint files (three modes at
three corners), the LEF and Liberty views and the chain files to
``build/handoff``, and checked them. Each resolved file, read into a
fresh session with the hand-off netlist and SPEF, gave sign-off's worst
slack, as given in the following table in ps.

=======  ======  =====  ========  =====  ========
Mode     Corner  Setup  Resolved  Hold   Resolved
=======  ======  =====  ========  =====  ========
func     SS      82.3   82.3      35.0   35.0
func     TT      220.5  220.5     22.6   22.6
func     FF      286.2  286.1     11.7   11.7
shift    SS      374.1  374.1     35.0   35.0
shift    TT      527.7  527.7     22.6   22.6
shift    FF      615.0  615.0     11.7   11.7
capture  SS      82.3   82.3      35.0   35.0
capture  TT      220.5  220.5     22.6   22.6
capture  FF      286.4  286.4     11.7   11.7
=======  ======  =====  ========  =====  ========

No object was unmatched and no net unannotated. check_setup lists the
inputs without an input delay that the constraints bound by
set_max_delay alone (hresetn, orx_rst_n, tx_rst_n, test_occ_en[0:1]) and
scan_clk in func, and nothing else. The top's Liberty model lies within
4.9 ps of flat timing at the inputs for setup and 6.2 ps for hold at SS,
and is optimistic at the outputs by 15.6 to 42.0 ps for setup at SS.

4 Findings of the release runs
==============================

* ``make handoff`` printed make's warnings of overridden recipes: the
  check target called make again with ``handoff.mk`` named beside the
  Makefile, which already includes it. The reports were not affected.
  The call was corrected after the release.
* ``make handoff`` runs its single-thread sessions one after another
  unless given ``-j``; it took 15 minutes. ``make handoff -j4`` runs them
  side by side.
