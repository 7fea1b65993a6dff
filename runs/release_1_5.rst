.. ---------------------------------------------------------------------------
.. release_1_5.rst : release 1.5 record, outline B
.. ---------------------------------------------------------------------------

====================================
Bayamo-DPD release 1.5 record
====================================

Release 1.5 adds ``bayamo_dpd_b``, the base grade's top laid out for the
SoC's second slot, a 1.2:1 rectangle of at most 153.0 by 128.0 um
(outline B; Bayamo-DPD architecture, section 12; specification, section
9.4). It reuses release 1.4's RTL, synthesized netlist, testbench,
constraints and hardened ``dpd_branch`` (run F12). ``bayamo_dpd``,
``dpd_branch`` and both 1228.8 MHz levels stay as released. This record
gives the outline B runs (OB1 to OB4), the run of record OB2 with its
sign-off and own checks, its hand-off, and the release runs.

1 What changed
==============

No RTL, constraint, limit or testbench file changed. The commits of
release 1.5 are given in the following table, each with what it changed.

========  ==================================================================
Commit    Change
========  ==================================================================
10dc1d4   the locked limits of ``bayamo_dpd_b``, copied as they stand
c0f6acf   level ``bayamo_dpd_b``: outline A's netlist copied with both
          hashes recorded (``build/bayamo_dpd_b/synth_hash.txt``), its
          settings (``flow/bayamo_dpd/outline_b.tcl``) and floorplan
          (``floorplan_b.tcl``), the floorplan check of outline B and its
          fault, its sign-off configuration with its feed points, its own
          checks (``make signoff-b``) and the rename of its hand-off views;
          ``setup.tcl`` reads a level's outline settings last and
          ``floorplan.tcl`` names the floorplan script and a hook point
0682666   OB2's SIGNOFF PASS recorded in ``runs/signoff.csv``, pictures,
          chain file and spare list
c1ada0c   ``make branch-inputs`` (finding B1's figures)
9f9fd1b   CI and the release runs take outline B; specification, design
          review, integration notes and runs table
4dc94d8   outline B's view guards (section 5); ``handoff-b`` waits for
          the branch's spare list
43b9f22   hand-off views, section 10, and OB2's hashes
430e2b5   the rename's log and report outside the checked folder (section
          6)
========  ==================================================================

The changes to ``flow/common`` (setup, floorplan and views scripts) are
inputs of every level's stamps, so all four levels of release 1.4 were
laid out again from them: their final DEF and GDS files hash as
``runs/release_1_4.sha256`` lists, in the project's folder after
c0f6acf and in the release clone (section 6).

2 Outline B runs
================

Each run is the top laid out from the netlist of ``bayamo_dpd``, whose
hash ``8cd4d954...68a40b9`` the copy recorded equal in every run, on the
branch of run F12. The die of every run is 152.604 by 127.170 um
(19,406.7 um2, 1.2000:1, 53.11% of the die). The flow sizes the die at
53.2%: at 53% it snaps up to 152.93 by 127.44 um, 52.9%, outside the
window of finding B3. Slacks are the flow's at SS on the controllers'
tree clocks, tx_clk_occ and orx_clk_occ, in ps; congestion is global
route's count of gcell edges over the adjusted capacity (25% of each
layer held back), each of which had free tracks unless the run stopped.

====  ============================  =======  =======  ========  ================  ===========
Run   Change                        Placed   Tree     Groute    Congestion        Result
                                    tx, orx  tx, orx  tx, orx
====  ============================  =======  =======  ========  ================  ===========
OB1   observation capture in the    +87.2,   +75.4,   +14.4,    1,175 edges,      routed, 0
      north band, west end          +113.3   +43.4    +90.9     1,190 tracks      violations
OB2   observation capture in the    +82.0,   +103.3,  +30.7,    459 edges,        SIGNOFF
      north-west, east of the       +87.4    +26.6    -16.9     585 tracks        PASS
      transmit capture pair
OB3   OB2, the engine in a          +113.8,  +68.9,   stopped   16,712 reports    GRT-0116
      placement region (16,698      +147.4   +101.4
      cells) in the west column
OB4   OB3, with the input stage     +74.7,   not      stopped   over 20,000       GRT-0116
      and transmit capture in it    +158.3   kept               reports
      (19,066 cells)
====  ============================  =======  =======  ========  ================  ===========

OB1. The floorplan of the plan, but for the memories: the west column
(52.9 um from the core's edge to the branches' keep-out) cannot hold the
plan's south row of three memories (50.2 um) with the channels that their
east-edge pins need, and the branches' west faces carry pins over their
whole height, so the master copies stand stacked at the west edge, the
transmit capture pair side by side in the north-west, and the observation
capture in the north band over the main branch. Global route put 1,175
gcell edges over the adjusted capacity, against 39 in outline A's run
TE8, all in the band's west end around the observation capture (x = 50
to 80 um, y = 100 to 127 um): there it left the band joined to the column
by its M6 alone. Its route stage took 47 s and ended with no violation.

OB2. The observation capture moved to the north-west corner, east of the
transmit capture pair. Global route put 459 edges over the adjusted
capacity, in the corridor between the column and the band (x = 40 to
60 um, y = 90 to 127 um), with free tracks on every edge, and detailed
routing converged with no violation in 570 s (700 s when laid out again
from c0f6acf, with the same result). The flow's setup slack after global
route was -16.9 ps on three endpoints inside the update unit's
multipliers, mended by the later repairs (+18.2 ps at the final report,
+38.1 ps at sign-off). Placement put the engine's sample-fetch and
alignment units (about 960 um2) in the north band beside the two capture
memories, with the register block and the shadow senders.

OB3 and OB4. The architecture's plan holds the engine in the south-west
by a placement region if placement spreads it north, as it did in OB2.
With the engine (2,722 um2 of cells) held in the column, placement pushed
the input stage and transmit capture into the band, whose buses to the
branches' west faces then crossed over the branches, and global route
stopped on overflow (OB3). With those two held in the column as well
(OB4), the column's logic spilled over the branches' area and global
route stopped again. The column's free area, about 4,280 um2 with its
five memories, holds the engine or the engine with the transmit path at
more than the placement density, not both. The region's hook stays in
the flow (``flow/bayamo_dpd/engine_region.tcl``) and no layout of record
lists it. The clock-tree trial of OB2 met every clock target with the
engine's two units in the band (section 3), which is why OB2 was kept.

The pictures of OB2 are ``runs/bayamo_dpd_b_place.png``,
``runs/bayamo_dpd_b_final.png`` and ``runs/bayamo_dpd_b_spares.png``.

3 Run OB2: clocks and finding B1
================================

The clock-tree trial (``make clock-trial-b``, on the tree's database with
placement wires and the branch's routed trees) and the final clock
measurement (``make build/bayamo_dpd_b/clocks.rpt``) give the following
worst figures in ps over every mode at SS and FF; every flop, memory clock
pin and branch internal sink is counted.

=====================  ========  =======
Figure                 Trial     Final
=====================  ========  =======
Insertion, orx_clk     323.8     325.6
Insertion, tx_clk      323.1     319.0
Skew, orx_clk          44.1      39.7
Skew, tx_clk           34.2      34.9
Port registers, orx    24.9      23.3
Port registers, tx     17.1      21.9
=====================  ========  =======

The limits are 350, 80 and 25 ps. OB1's trial gave 322.5 and 315.9 ps of
insertion, 28.6 and 33.7 ps of skew and 20.0 and 18.0 ps of port spread.
The controllers stand where placement put them, at the stack's middle
beside the branches' clock pins: tx_clk's mux at (47.8, 59.1), orx_clk's
at (52.3, 56.2) and hclk's at (51.5, 82.1) um.

``make branch-inputs`` on the final layouts gives finding B1's figures.
The nets into the branches' table write ports (``tw_*``) route 2,003 um
in outline B (265 nets, mean 7.6 um, longest 32.0 um) and 3,411 um in
outline A's run TE8 (266 nets, mean 12.8 um, longest 53.1 um). The worst
setup paths at SS into each branch copy are given in the following table,
in ps.

=============  ===========  =================  ==========  ==========
Copy           Clock        Pins               Outline B   Outline A
=============  ===========  =================  ==========  ==========
u_branch_main  orx_clk_occ  orx_srst           +1,047.6    +1,119.2
u_branch_peak  orx_clk_occ  orx_srst           +1,046.8    +1,118.9
u_branch_main  orx_clk_occ  tw_* (write port)  +1,407.0    +1,380.8
u_branch_peak  orx_clk_occ  tw_* (write port)  +1,407.4    +1,366.9
u_branch_main  tx_clk_occ   in_x               +401.6      +428.2
u_branch_peak  tx_clk_occ   in_x               +170.7      +306.9
=============  ===========  =================  ==========  ==========

Outline B's peaking copy takes its samples from the input stage in the
column over a longer way than outline A's (170.7 against 306.9 ps of
slack). The write-port rows take the worst path into any ``tw_*`` pin:
``tw_en`` in outline B, ``tw_gain`` and ``tw_sens`` in outline A.

4 Run OB2: sign-off and own checks
==================================

``signoff run signoff/bayamo_dpd_b.toml --record`` in the project's folder
ended on SIGNOFF PASS (29 items, not applicable: frozen, antenna,
rebuilt, faults, record) and wrote ``runs/signoff.csv``: 57.950 mW at the
workload against the goal of 67.4 mW, die area 19,406.7 um2 against
19,500, setup +38.1 ps, hold +8.5 ps, top IR drop 1.27%, port skew
15.0 ps, clock slew 27.6 ps, 22,887 logic cells at the top (47,955 in all
levels), no routing or DRC violation. The excerpts of the release clone's
``--release`` runs are in ``runs/release_1_5_signoff.txt``.

The own checks of ``make signoff-b`` gave the following, each on OB2's
final layout in the project's folder, and again in the release clone
(section 6).

==============================  ================================================
Check                           Result
==============================  ================================================
``check-top-b``                 152.604 by 127.170 um, 1.2000:1, 53.11% of the
                                die, 4,366 scan flops
``check-top-b-fault``           a die 153.1 um wide fails on the slot's width
                                and on its utilization (52.94%)
Clock measurement               0 of 36 figures failing (section 3)
Chains                          16 chains of 504 or 505 flops, 1,160 spares as
                                listed
SLVT share                      0.0% of 32,831 logic cells
``flush-top-b``                 17 of 17 items
``flat-timing-b``               12 of 12: setup +16.6 ps (inside u_branch_peak),
                                hold +5.3 ps (FF, at s_axis_tx_tdata[22])
``occ-gate-b``, ``-sweep-b``    4 of 4 and 8 of 8 items
``scan-en-timing-b``            228 of 228; least margin +32.0 ps, at the
                                branch pins in capture at FF
``scan-en-timing-cts-b``        228 of 228
``ir-drop-sum-b``               VDD 0.76% + 1.27% = 2.02%, VSS 0.69% + 1.09% =
                                1.77%, under 3%
``spare-distance-top-b``        4 of 4; 58 clusters of 1,160 spares, 2.83% of
                                the cell area; the strip east of the branches
                                is the allowed region
Feed points                     336 on each rail, as configured
==============================  ================================================

5 Run OB2: hand-off
===================

With outline A's view guards, ``make -j4 handoff-b`` failed its Liberty
check: outline B's early clock-to-output arcs came up to 1.48 ps
optimistic at TT (hclk's outputs) and its setup arcs up to 0.24 ps, while
the resolved constraints (102 of 102) and the abstract (27 of 27) passed.
Outline B's guards (4dc94d8: 0.4% and 4.0 ps off every early arc, 4.0 ps
on the check tables) were checked on OB2's layout with the views written
again in a folder of their own: 36 of 36 items, early clock-to-output
+1.36 to +8.76 ps, setup +0.26 to +2.83 ps (Bayamo-DPD hand-off views,
section 10.1). The views of outline A are written as before. The rename
check and its fault are given in section 6.

6 Release runs
==============

``scripts/release_runs.sh 4dc94d8 WORK`` ran in a clean clone of 4dc94d8
with an empty cache folder as ``build/`` and an empty HOME, from
2026-12-24 22:30 to 2026-12-25 01:41 UTC. Its steps are given in the
following table.

===========================  ====  ======  ==================================================
Step                         Exit  Time s  Result
===========================  ====  ======  ==================================================
make signoff                 0     8,313   SIGNOFF PASS at all five levels and every own
                                           check of both grades and of outline B
release 1.4's hashes         0     0       the eight final DEF and GDS files of the four
                                           levels hash as ``runs/release_1_4.sha256``
--release, dpd_branch        0     414     SIGNOFF PASS, 28 items
--release, bayamo_dpd        0     795     SIGNOFF PASS, 29 items
--release, dpd_branch_1229   0     390     SIGNOFF PASS, 28 items
--release, bayamo_dpd_1229   0     826     SIGNOFF PASS, 29 items
--release, bayamo_dpd_b      0     704     SIGNOFF PASS, 29 items
make -j4 handoff             2     2,068   both grades passed (102, 36, 27 and, at the
                                           grade, 18 items); outline B's views passed (102,
                                           36, 27) and its rename check failed, see below
make release-1.3.1-check     0     1,428   releases 1.0 to 1.3.1 rebuilt from their commits
release-1.3.1 pins, fault    0     3       abstracts against release 1.3.1's, moved pin
                                           fails
===========================  ====  ======  ==================================================

The clone's outline B layout hashes as OB2's (``runs/release_1_5.sha256``,
checked by ``sha256sum -c`` in the clone's ``build/``), so OB2 is the
layout of every figure of outline B. ``make signoff``'s own checks at
outline B gave the figures of section 4 again: flat timing 12 of 12
(+16.6 and +5.3 ps), scan_en timing 228 of 228 on the final layout and on
the tree database, flush 17 of 17, the controllers' pulses and sweep, the
IR drop sum 2.02% and 1.77%, the spare distance 4 of 4, the floorplan
check and no failing clock figure in the trial or the final measurement.
The excerpts of the five ``--release`` runs are in
``runs/release_1_5_signoff.txt``.

The hand-off of outline B failed on its rename step: the rename wrote its
log into the checked folder, whose top it copies, so the log was copied
while it grew and the check failed on that one file of 30 (every view
passed). Commit 430e2b5 writes the log and report beside the two folders;
in the same clone, checked out at 430e2b5, ``make -j4 handoff-b`` then
ended in exit 0 in 41 s (29 files checked, 1 passed) with every view and
check up to date, and ``make handoff-rename-fault`` failed the changed
Liberty view (line 3,991) and the GDS with the added shape, as it must.
The stale report ``handoff_b_checked/check/rename.rpt`` of the first run
stays in the clone's folder. ``make check-top-b-fault`` failed the die
153.1 um wide in the project's folder and in CI.

The test command (``bash scripts/ci.sh``, through ``.ci/run``) ran on a
clean clone of 43b9f22 with an empty HOME while the release runs ran: 20
of 20 steps passed in 1,108 s. The commits after 43b9f22 change only the
Makefile's rename paths (430e2b5, read by no CI step), documents and
records.

Release 1.5 is tagged v1.5 at the commit that adds this record; the
commits after 430e2b5 change documents and records only.

7 What failed or went unchecked
===============================

* OB1's, OB3's and OB4's layouts were judged at global route and not
  signed off; OB3 and OB4 show that the plan's placement region for the
  engine does not fit outline B's column.
* OB2's global route leaves 459 gcell edges over the adjusted capacity,
  with free tracks on each, and its detailed route takes about ten
  minutes, against 15 s for outline A's top.
* The four-state reset run (``xprop_reset.sh``) is an RTL simulation and
  was not run again for outline B, whose RTL is outline A's.
* No fault target of the own checks was run on outline B's layout but for
  the floorplan check's and the rename check's; each own check's fault
  targets were run on release 1.4's layouts during release 1.4.1.
* The release clone's ``make -j4 handoff`` ended in exit 2 at 4dc94d8
  (the rename log, section 6); the fix was run in the same clone, not in
  a second clean clone.
* The rename check compares files; the renamed views were not timed again
  under the new name.
