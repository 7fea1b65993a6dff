.. ---------------------------------------------------------------------------
.. hclk_repair.rst : record of the register block's hclk reset repair
.. ---------------------------------------------------------------------------

==================================================
Bayamo-DPD register block repair after hclk resets
==================================================

This record covers the repair of the register block's answers after an
hclk reset on main after release 1.6: the commits, the tests of the
repair, the three tops laid out again from it with their sign-off, own
checks and hand-off, and what was not done. The branches are release
1.6's runs F13 and QF8, whose netlists the repair does not touch. These
layouts are release 1.7 (commit 9461335), whose release runs and fault
targets are given in the Bayamo-DPD release 1.7 record.

1 What changed
==============

The commits are given in the following table, each with what it changed.

========  ==================================================================
Commit    Change
========  ==================================================================
705eac7   register block: a data phase that the reset cuts is answered
          ERROR at once; a held transfer is judged two edges after its take
          and answered ERROR at once if hresetn was not high at that edge;
          hresetn's assertion reaches the block only through srst_next and
          srst; the reset synchronizer's rst_high output is gone
0836048   ahb_powerup_tb in CI (cases A and B, the fall in a held
          transfer's release cycle); ahb_reset_tb lists no misses
bab564c   specification 7.1, interface 3.1, integration notes 3.2
7f83d21   base top: LVT BUFx2 at each branch's orx_clk pin (run TE10's port
          spread); outline B names its RVT BUFx2
d00377c   reset variant pass_in_reset rebased on the new top
2abc586   ahb_powerup_tb: checks of the answer times that the documents
          give; two fail on the documents' rule for a register access at
          the edge before the fall
dbe1484   specification 7.1 and interface 3.1 corrected for that access;
          the two checks follow them
========  ==================================================================

The metal-only ECO trial (``eco/trial``, run ET6 on TE8's spares) and the
metal-only stage's scripts stay in the tree and run at commit 63cfd0d,
whose RTL builds TE8's layout; neither ``make signoff`` nor CI runs them.
No ECO was made on release 1.6's layouts: the tops were laid out again.

2 Tests of the repair
=====================

``bash scripts/ahb_reset.sh`` runs ahb_reset_tb and ahb_powerup_tb
(testbench notes, sections 2.11 and 2.12). With ``SOURCE_ROOT`` set to a
checkout of 5ebfdc3 (release 1.6's RTL) and on the repair, the results
are given in the following table.

==============================  ==========================  ==========================
Bench, checks                   Release 1.6's RTL           Repaired RTL
==============================  ==========================  ==========================
ahb_reset_tb, 12                12 pass                     12 pass
ahb_powerup_tb, cases A and B   7 of 7 fail: ERROR at       7 pass: no ERROR after the
                                edges 6 and 7 after the     release, the ID read taken
                                release, read taken at      at edge 5
                                edge 7 (1,921 of 3,073 and
                                1,280 of 1,280 resets)
ahb_powerup_tb, fall in a held  2 of 2 fail (36 of 36 fall  2 pass
transfer's release cycle        pairs each)
ahb_powerup_tb, answer times    6 of 8 fail; a register     8 pass
                                access at the edge before
                                the fall and the carried-
                                out transfer pass
ahb_powerup_tb, ERROR form and  2 pass                      2 pass
known values
==============================  ==========================  ==========================

The two checks of a register access at the edge before the fall first
followed the documents' rule of commit bab564c and failed on the repair
in all 40 runs of each set-up (commit 2abc586); the block sees the fall
only from the first edge after it, so that data phase ends OKAY. The
documents were corrected (dbe1484), and with a synchronizer whose
srst_next shows the fall untimed the corrected checks fail 40 of 40.

Sign-off's function checks on the repaired RTL (``--only
lock,design,bench,coverage,mutants`` at bayamo_dpd): bench 18 of 18,
coverage 3 of 3, mutants 2 of 2. The four-state reset run passes 6 of 6;
the tx_clk reset check passes on the release RTL and fails on each of
its four variants.

3 Layout runs
=============

The three tops were laid out from the repaired RTL in the project's
folder, at eight threads a stage, on release 1.6's branches. The runs are
given in the following table, with sign-off's worst setup and hold over
every mode and corner in ps, and global route's first count of gcell
edges over the adjusted capacity, each with free tracks.

====  ===============  =========  =======  =====  =====  ========  ==========================
Run   Level            Commit     Setup    Hold   Edges  Power mW  Result
====  ===============  =========  =======  =====  =====  ========  ==========================
TE10  bayamo_dpd       705eac7    +78.1    +12.2  31               port spread 25.5 ps,
                                                                   withdrawn
TE11  bayamo_dpd       7f83d21    +78.1    +12.2  31     58.166    of record
QT10  bayamo_dpd_1229  705eac7    +35.8    +12.4  7      65.207    of record
OB7   bayamo_dpd_b     705eac7    +95.6    +12.4  28     58.005    of record
====  ===============  =========  =======  =====  =====  ========  ==========================

TE10. The branches' orx_clk port registers lie 26.4 ps apart inside the
branch (run F13), from 122.4 to 148.7 ps after its pin at SS. With the
RVT BUFx2 ahead of each branch's pin the pin's arrival put them 0.9 ps
ahead of the top's orx_clk mean to 25.5 ps behind it, past the 25 ps of
the clock targets, so ``make measure-top`` failed. TE11 takes the LVT
BUFx2, about 7 ps faster at the pin's load: 20.0 ps. Its setup and hold
came out as TE10's, whose worst paths do not pass the pin.

QT10 and OB7 were laid out at 705eac7 and again at 7f83d21 with the same
final DEF (sha256); the grade sets no pin delay, and outline B now names
the RVT BUFx2 that its pin delays were sized with. QT10 was laid out once
more at 00c170f (section 5), with the same final DEF and GDS.

Against release 1.6's runs (TE9, QT9, OB6) the tops' setup moved from
+84.3 to +78.1, +114.1 to +35.8 and +63.0 to +95.6 ps, hold stayed
within 0.7 ps, and power moved by +0.076, -0.120 and -0.013 mW. The
top's synthesized netlist has 23,057 cells (TE9 23,083) and 8,096 scan
flops in its chains (16 of 506); release 1.6 had 8,095. Global route's
first count of edges over the adjusted capacity went from 6 to 31 at
the base top, 29 to 7 at the grade and 45 to 28 at outline B, each with
free tracks, and sign-off's routing and DRC items passed.

``make signoff SIGNOFF_ARGS=--record``, started at 7f83d21 (2026-12-26,
01:20 to 05:35 UTC, 15,277 s, beside the hand-off and CI runs), signed
off every level with SIGNOFF PASS (28, 29, 28, 29 and 29 items), passed
every own check at both grades and outline B, and ended in exit 0
(``runs/signoff.csv``; excerpts in ``runs/hclk_repair_signoff.txt``).
The commits up to dbe1484 (tests, documents, the variant patch) were
made while it ran and change no input of its layouts; 00c170f came after
the grade's checks. The pictures are
``runs/bayamo_dpd_final.png``, ``runs/bayamo_dpd_small.png``,
``runs/bayamo_dpd_1229_final.png``, ``runs/bayamo_dpd_b_final.png`` and
the tops' placement and spare pictures.

4 Own checks
============

``make signoff`` ran the own checks of each grade and of outline B on
these runs; the results are given in the following table.

==============================  ===================  ===================  ===================
Check                           Base (F13, TE11)     Grade (QF8, QT10)    Outline B (OB7)
==============================  ===================  ===================  ===================
Clock measurement and trial     no figure failing    no figure failing    no figure failing
Chains, SLVT share              pass; 0%, 0%         pass; 13.8%, 5.7%    pass; 0%
Flat timing, setup and hold     +33.9, +12.2 ps      +21.9, +9.9 ps       +33.9, +12.2 ps
scan_en timing, least margin    +51.8 ps (tree       +30.9 ps (tree       +61.6 ps (tree
                                database +54.7)      database +39.9)      database +78.0)
IR drop sum, VDD and VSS        2.10%, 1.93%         2.36%, 2.17%         1.98%, 1.90%
Flush                           5 and 17 items       5 and 17 items       17 items
Controllers' pulses, sweep      4 and 8 items        4 and 8 items        4 and 8 items
Spare distance                  4 of 4, largest      4 of 4               4 of 4
                                16.28 um (branch)
Floorplan check                 53.56%, 1.8000:1     53.38%, 1.8000:1     53.02%, 1.2000:1
==============================  ===================  ===================  ===================

The worst clock figures are given in the README's results table. TE10's
clock measurement failed (section 3) and is not in the table.

5 Hand-off
==========

``make handoff-base``, ``make -j3 handoff-1229`` and ``make -j3
handoff-b`` wrote and checked the views of the three tops with release
1.6's branches. With the grade's check guard of 4.0 ps the 1228.8 MHz
top's Liberty views failed the arcs check, 34 of 36 items: its setup
arcs came up to 0.26 ps (SS) and 0.37 ps (TT) optimistic against flat
timing. Commit 00c170f sets that guard to 5.0 ps; the grade's top laid
out again from it gave the same final DEF and GDS (sha256), and only its
views changed. The checks then gave the following; outline B's views
were delivered under the cell name ``bayamo_dpd_b``, and the rename check
found each of the 29 delivered files equal to its checked source renamed.
Each of the three hand-off runs ended in exit 0 (handoff-1229 after the
guard).

===============  =========================  ====================  ====================
Views of         Resolved constraints, LEF  Arcs                  Arcs over flat
                                                                  timing, ps
===============  =========================  ====================  ====================
base grade       102 of 102, 27 of 27       36 of 36              top +0.10 to +7.96,
                                                                  branch +0.35 to +4.52
1228.8 MHz       102 of 102, 27 of 27;      36 of 36              top +0.10 to +8.27,
                 pins 18 of 18                                    branch +0.21 to +4.51
outline B        102 of 102, 27 of 27       36 of 36              top +0.06 to +8.45,
                                                                  branch +0.34 to +4.54
===============  =========================  ====================  ====================

6 CI
====

The test command (``bash scripts/ci.sh``, through ``.ci/run``) ran on
clean clones with an empty HOME while the sign-off and hand-off ran
beside them: d00377c passed 21 of 21 steps in 1,994 s, dbe1484 in 2,343 s
and 00c170f in 3,019 s, the last two with ahb_reset's step at 33 of 33
checks. A clean
clone of 7f83d21 failed one step, reset_tx_variants, since the variant
patch pass_in_reset no longer applied to the top; d00377c rebased it.
A clean clone of 2f28073 (the record's first commit) passed 21 of 21
steps in 1,817 s, with some fault targets running beside it. The commits
after 00c170f change documents, records, generated lists and pictures
only.

7 What failed or went unchecked
===============================

* No clean-clone release run was made of these layouts, and they have no
  hash file. Of the fault targets (``scripts/fault_targets.sh``), eleven
  were run on them (14 runs) one by one after the sign-off, each ending in exit 0
  with its check failing as it must: clocks-fault, vt-fault and
  check-top-fault at both grades, feed-points-fault, ir-drop-sum-fault,
  occ-gate-fault, flat-timing-fault (239 s) and scan-en-timing-fault
  (347 s) at the base grade, flat-timing-grade-fault, check-top-b-fault
  and handoff-rename-fault. The others were not run on them (release 1.6
  record, section 9, gives every one on release 1.6's layouts).
* ahb_powerup_tb emulates power-up by deposits into the register block's
  flops and not into the reset synchronizer; its manager enters reset
  asynchronously; a fall in the last two cycles of a window access and a
  second fall two or more edges after a held transfer's take are not run
  (testbench notes, sections 0.3 and 2.12).
* A transfer taken at one of the last four edges that sample hresetn low
  is answered ERROR at the third and fourth edges after its take, partly
  or wholly after the release, as the documents give; a manager reset
  with the block presents none there.
