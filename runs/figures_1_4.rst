.. ---------------------------------------------------------------------------
.. figures_1_4.rst : measured figures of release 1.4, all four levels
.. ---------------------------------------------------------------------------

==============================
Bayamo-DPD release 1.4 figures
==============================

Bayamo-DPD is built at two speed grades from one RTL. The base grade
(tx_clk 904.22 ps) has the levels dpd_branch and bayamo_dpd, and the
1228.8 MHz grade (tx_clk 813.80 ps) has dpd_branch_1229 and
bayamo_dpd_1229. This record gives the measured figures of release 1.4
at all four levels, runs F12, TE8, QF5 and QT6, for the table of
targets in the README (Bayamo-DPD, Results). Slack and drop are the worst over
func, shift and capture at SS, TT and FF unless a corner is named.

1 Runs and sources
==================

Every figure was read from the release clone of a424e4b (its own
folder, with an empty cache folder as ``build/`` and an empty HOME;
Bayamo-DPD release 1.4 run record, section 4), which ran from 10:23 to 12:29 UTC on 2026-12-24
(``steps.txt``, every step exit 0). Its ``make signoff`` synthesized and
laid out all four levels itself, since every stage from synthesis to the
finish found its inputs changed (``signoff.log``). That includes the base
top, whose layout in the project folder is run TE8's, made from the tree
of 8121721, and the clone gave the same files. Every final DEF and GDS of
the clone and of the project folder hashes as ``runs/release_1_4.sha256``
lists (8 of 8 in each folder), every sign-off report below names those
hashes among its inputs, and every own-check report of the clone is newer
than its level's final DEF.

The clone's files read are, with LEVEL for each level, the sign-off
reports ``build/signoff/LEVEL/report.json`` and
``release_LEVEL/report.json`` (with ``--release``), the own checks'
``build/LEVEL/clocks.rpt``, ``chains.rpt``, ``vt_share.rpt``,
``spare_distance.rpt`` and ``finish.log``, the reports and logs in
``build/flat*``, ``scan_en*``, ``flush``, ``occ_gate*``, ``xprop*`` and
``handoff*/check``, and ``signoff.log`` and ``handoff.log``.

The sign-off runs with ``--release`` give the figures of ``make
signoff`` but the simulation time, and ``runs/signoff.csv`` holds every
recorded figure as measured. The project folder's ``build/``
holds the same sign-off figures, and base-grade own-check and hand-off
reports equal to the clone's but for their run-time lines. It holds no
own check of the grade. No make target was run for this record, and
the floorplan check's script once (section 3.4).

2 Sign-off figures
==================

2.1 Timing
----------

The timing limits are compared with sign-off's results in the following
table (``report.json``, checks slack, sdc and clocks). The tx_clk and
orx_clk periods are 904.22 and 1808.44 ps with setup uncertainties of
27.13 and 54.26 ps at the base grade, and 813.80 and 1627.60 ps with
24.42 and 48.83 ps at the grade. Port skew is the largest spread of a
tree's port registers from their mean, against 5% of the period.

===========================  =============  ==========  ==========  ===============  ===============  ======
Figure                       Limit          dpd_branch  bayamo_dpd  dpd_branch_1229  bayamo_dpd_1229  Source
===========================  =============  ==========  ==========  ===============  ===============  ======
tx_clk period, setup unc.    as stated      met         met         met              met              sdc
orx_clk period, setup unc.   as stated      met         met         met              met              sdc
hclk period, setup unc.      2500, 75 ps                met                          met              sdc
scan_clk period, setup unc.  10 ns, 300 ps  met         met         met              met              sdc
Setup slack                  0              +16.6 ps    +99.3 ps    +18.7 ps         +49.5 ps         slack
Hold slack (8 ps unc.)       0              +8.5 ps     +10.0 ps    +10.4 ps         +11.9 ps         slack
Port skew, tx_clk tree       5% of period   9.3 ps      7.9 ps      13.6 ps          12.1 ps          clocks
Port skew, orx_clk tree      5% of period   23.1 ps     9.1 ps      5.1 ps           5.5 ps           clocks
Port skew, hclk tree         5% of period               1.7 ps                       1.8 ps           clocks
Clock slew, TT               60 ps          28.7 ps     26.2 ps     33.6 ps          27.5 ps          clocks
===========================  =============  ==========  ==========  ===============  ===============  ======

Setup is worst at SS in func and capture, and hold at FF (in shift at
the branches). Sign-off's clock figures (``clock_latency_ns`` 144.2,
293.9, 146.8 and 281.5 ps, ``clock_skew_ns`` 30.3, 17.8, 37.4 and 20.0
ps) are defined otherwise and bound by no limit, so insertion and skew
are judged by the own check of section 3.1.

2.2 Drop, area, size and power
------------------------------

Sign-off's static IR drop, area, cell counts and power are given in the
following table (checks ir, placement, size, levels and power). The sum
of the two levels is ``make ir-drop-sum`` in ``signoff.log``.

===========================  ==================  ===========  ============  ===============  ===============  ===========
Figure                       Limit               dpd_branch   bayamo_dpd    dpd_branch_1229  bayamo_dpd_1229  Source
===========================  ==================  ===========  ============  ===============  ===============  ===========
IR drop VDD, SS              1%, 2%, 1.1%, 1.9%  0.756%       1.338%        0.842%           1.520%           ir
IR drop VSS, SS              as VDD              0.689%       1.235%        0.767%           1.403%           ir
IR drop of both levels, VDD  3%                               2.094%                         2.363%           ir-drop-sum
IR drop of both levels, VSS  3%                               1.924%                         2.171%           ir-drop-sum
Die area                     19,500 um2 (top)    4,572.3 um2  19,450.1 um2  4,572.3 um2      19,450.1 um2     placement
Cell area                    none                2,117.8 um2  4,417.2 um2   2,131.1 um2      4,388.6 um2      placement
Synthesized cells            none                12,540       22,905        12,462           23,014           size
Logic cells of all levels    about 50,000        12,534       47,955        12,456           47,906           levels
Placed cells                 none                14,427       31,051        14,471           31,020           placement
Placed cells of both levels  none                             59,905                         59,962           placement
Power at the workload, SS    goal                18.867 mW    58.004 mW     21.435 mW        65.426 mW        power
Power goal                   locked              19.2 mW      67.4 mW       21.8 mW          76.0 mW          goals
===========================  ==================  ===========  ============  ===============  ===============  ===========

The placed cells of both levels are the top's own and twice the
branch's, taps and fill left out. Power and drop rest on the memories'
typical-only views and are estimates.

2.3 Function
------------

The testbench's and sign-off's function figures are given in the
following table (checks bench, goals, coverage and mutants). The
branches are tested through the top, so their bench figures are the
top's. Mutants are those of sign-off's default draw.

============================  ============  ==========  ==========  ===============  ===============  ========
Figure                        Limit         dpd_branch  bayamo_dpd  dpd_branch_1229  bayamo_dpd_1229  Source
============================  ============  ==========  ==========  ===============  ===============  ========
Latency                       20 cycles     14          14          14               14               bench
Latency skew of the branches  0 cycles      0           0           0                0                bench
Adaptation per capture        4,096 cycles  3,388       3,388       3,388            3,388            bench
Bench tx_clk period                         904 ps      904 ps      808 ps           808 ps           bench
Bench runs passed             all           5 of 5      12 of 12    5 of 5           12 of 12         bench
Lines covered                 90%           99.06%      98.79%      99.06%           98.79%           coverage
Branches covered              90%           95.31%      96.58%      95.31%           96.58%           coverage
Mutants killed, all           85%           93.3%       96.7%       93.3%            96.7%            mutants
Mutants killed, control       70%           90.0%       90.0%       90.0%            90.0%            mutants
============================  ============  ==========  ==========  ===============  ===============  ========

Throughput is no figure of the bench. Its workload run judges every
output cycle against the model with one sample in each tx_clk cycle
(120,424 valid samples in 181,320 judged cycles at 904 ps, 185,324 at
808 ps). The survivors are mutants 2 and 28 (all) and 98 and 107
(control) at both branches, and 3 (all) and 98 and 106 (control) at both
tops, whose draws have one mutant each proved equivalent.

3 Own checks
============

3.1 Clock trees
---------------

Insertion and skew by mode and tree at SS are given in the following
table, in ps (``build/LEVEL/clocks.rpt``, limits 350 ps on the tx_clk
and orx_clk trees and 80 ps of skew).

===============  =============  ===========  =========  ====  ============  =========  ====
Level            Mode           tx_clk tree  Insertion  Skew  orx_clk tree  Insertion  Skew
===============  =============  ===========  =========  ====  ============  =========  ====
dpd_branch       func, capture  tx_clk       163.1      33.2  orx_clk       163.7      28.6
dpd_branch       shift          scan_clk     163.7      33.2  scan_clk      163.7      33.2
bayamo_dpd       func, capture  tx_clk_occ   329.5      33.5  orx_clk_occ   326.6      30.0
bayamo_dpd       shift          scan_clk_tx  287.0      33.5  scan_clk_orx  290.6      30.0
dpd_branch_1229  func, capture  tx_clk       173.2      46.5  orx_clk       168.8      22.0
dpd_branch_1229  shift          scan_clk     173.2      46.5  scan_clk      173.2      46.5
bayamo_dpd_1229  func, capture  tx_clk_occ   322.5      48.3  orx_clk_occ   309.9      41.9
bayamo_dpd_1229  shift          scan_clk_tx  273.7      48.3  scan_clk_orx  276.2      41.9
===============  =============  ===========  =========  ====  ============  =========  ====

The branch's one tree carries scan_clk in shift, and the tops'
controller registers (11 on each root clock) reach 308.8 and 297.4 ps.
The other tree figures are given in the following table.

==========================================  ======  ==========  ==========  ===============  ===============
Figure                                      Limit   dpd_branch  bayamo_dpd  dpd_branch_1229  bayamo_dpd_1229
==========================================  ======  ==========  ==========  ===============  ===============
Longest insertion, FF                       350 ps  92.6 ps     184.4 ps    95.0 ps          176.6 ps
hclk tree insertion, func, SS               none                197.4 ps                     191.0 ps
hclk tree insertion, shift and capture, SS  none                165.4 ps                     158.7 ps
hclk tree skew, SS                          80 ps               4.0 ps                       3.6 ps
Port registers from the mean, SS and FF     25 ps   23.8 ps     19.2 ps     24.9 ps          21.1 ps
==========================================  ======  ==========  ==========  ===============  ===============

3.2 Scan, flat timing and views
-------------------------------

The scan, timing and view checks are given in the following table. Flat
timing times both levels of a grade as one, and the scan_en check times
each level and the flat netlist, so those figures stand in the top's
column but for the branches' own scan_en margins. Flat timing and scan_en are
``make flat-timing`` and ``scan-en-timing`` (``-cts`` on the tree
databases), and the views are ``make -j4 handoff``.

==============================  =============  ==============  ==============  ===============  ===============  ============
Figure                          Limit          dpd_branch      bayamo_dpd      dpd_branch_1229  bayamo_dpd_1229  Source
==============================  =============  ==============  ==============  ===============  ===============  ============
Scan chains                     16 at the top  4               16              4                16               chains.rpt
Flops per chain                 within 10%     470 to 471      504 to 505      470 to 471       504 to 505       chains.rpt
Flush of every chain            all pass       5 of 5          17 of 17        5 of 5           17 of 17         flush
SLVT share of logic cells       28%            0.0%            0.0%            16.4%            8.0%             vt_share.rpt
Flat setup, SS                  0                              +16.6 ps                         +18.7 ps         flat
Flat hold, FF                   0                              +10.0 ps                         +11.8 ps         flat
Flat items                      all pass                       12 of 12                         12 of 12         flat
scan_en worst margin, final     0              +128.1 ps       +60.6 ps        +141.4 ps        +57.8 ps         scan_en
scan_en worst margin, trees     0              +125.7 ps       +47.1 ps        +129.6 ps        +53.2 ps         scan_en_cts
scan_en items, final and trees  all pass                       228, 228                         228, 228         scan_en
Arcs, flat less view            0 to 10 ps     +0.26 to +4.39  +0.03 to +7.48  +0.55 to +4.25   +0.77 to +8.74   arcs.rpt
Arcs optimistic                 0              0               0               0                0                arcs.rpt
Arc items                       all pass                       36 of 36                         36 of 36         arcs.rpt
==============================  =============  ==============  ==============  ===============  ===============  ============

Every scan_en margin is a rise hold against the last capture pulse. At
the tops it is worst at FF on the top's SE pins and flat (60.6 and
57.8 ps), and at the branch pins 63.4 and 67.9 ps. On the tree databases
the base top's worst is at the branch pins (47.1 ps). The branches'
figures are at SS on their own SE pins. Flat setup is worst on paths
inside u_branch_main at both grades.

3.3 Spares, controllers and reset
---------------------------------

The spare cells, the clock controllers and the reset are given in the
following table. The spare share is the finish stage's spare area
(``finish.log``) over sign-off's cell area of the level, and the
controllers are checked on the routed top of each grade (``make
occ-gate`` and ``occ-sweep``).

===================================  ========  ==========  ===========  ===============  ===============  ==============
Figure                               Limit     dpd_branch  bayamo_dpd   dpd_branch_1229  bayamo_dpd_1229  Source
===================================  ========  ==========  ===========  ===============  ===============  ==============
Spare cells, area (um2)              none      380, 42.38  920, 102.61  380, 42.38       880, 98.15       finish.log
Spare share of cell area             about 2%  2.00%       2.32%        1.99%            2.24%            derived
Largest spare distance               20 um     16.17 um    50.14 um     16.47 um         50.03 um         spare_distance
Cells over 20 um, outside the strip  0         0           0            0                0                spare_distance
Pulse tests                          all pass              4 of 4                        4 of 4           occ-gate
Timed sweep, SS and FF               all pass              8 of 8                        8 of 8           occ-sweep
Narrowest clock phase in the sweep   45%                   49.78%                        49.88%           occ-sweep
Four-state reset                     all pass              6 of 6                        6 of 6           xprop
===================================  ========  ==========  ===========  ===============  ===============  ==============

At each top 32 cells lie over the bar, every one of them in the allowed
strip east of the branches (up to 50.14 and 50.03 um), and every other
cell is within 20 um of a spare of each kind. The sweep steps the
test_mode edge by 5 ps over one period of each clock. The four-state
reset simulates the RTL, so its figure belongs to no one layout.

3.4 Floorplan
-------------

The floorplan check that ``make check-LEVEL`` runs
(``scripts/check_floorplan.py``) was run once more for this record on
the clone's placed databases of the four levels, and passed at each, as
given in the following table. The die is 1.80:1 at the tops.

===============  ===============  ==================  =================
Level            Die, um          Starting util.      Check's target
===============  ===============  ==================  =================
dpd_branch       96.77 x 47.25    55.1%               55% within 1 point
bayamo_dpd       187.11 x 103.95  53.4%               53% within 1 point
dpd_branch_1229  96.77 x 47.25    55.1%               55% within 1 point
bayamo_dpd_1229  187.11 x 103.95  53.4%               53% within 1 point
===============  ===============  ==================  =================

4 Not measured and inconsistent
===============================

Every figure of the targets table was found in the clone's reports or
by the floorplan check above, so none is recorded as not measured. The following points were noted.

* The spare share is computed from two reports and is no check's output.
* Bayamo-DPD release 1.4 run record, section 4, and the README of
  release 1.4 gave the hand-off as views against flat timing 102 of 102,
  LEF 36 of 36 and constraints 27 of 27. In ``handoff.log`` the 102
  items are the constraints' read-back (``check/sdc.rpt``), the 36 the
  views against flat timing (``check/arcs.rpt``) and the 27 the LEF
  (``check/lef.rpt``), at each grade. The run record is corrected.
* The same run record gave "flushes 5 and 17 chains". Those are the
  flush's items, and the chains number 4 and 16 (corrected).
* In the project folder ``bayamo_dpd_1229/final.def`` (07:31 UTC) is
  newer than run QT6's sign-off report (05:01) and GDS (03:56), but it
  hashes as the release list and that report's inputs give it.
* Release 1.4: power recovery by clock gating, section 1, gives the base
  top as run TE6 (57.976 mW), as it says. Run TE8's figure is 58.004 mW.
