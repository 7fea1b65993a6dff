.. ---------------------------------------------------------------------------
.. spares_1_2.rst : release 1.2 spare cells of both levels
.. ---------------------------------------------------------------------------

==============================================
Bayamo-DPD spare cells, release 1.2 record
==============================================

Release 1.2 adds spare cells to both routed levels so that a later fix
can be made in metal only. The spares are placed as an ECO of release
1.1's layouts (runs F7 and TE1), which the finish stage writes again and
``make release-1.1-check`` holds to release 1.1's hashes. No RTL changes.
The layout was made from commit c5251fd, and its sign-off runs are F8
(dpd_branch) and TE2 (bayamo_dpd), section 6.

.. image:: bayamo_dpd_spares.png
   :alt: the routed top with each spare cluster framed in red

The picture at release 1.2 is ``bayamo_dpd_spares.png`` as
committed at 0a59a7c. The file now shows release 1.4's run TE8.

1 Mix
=====

The mix is taken from the forms that a small fix takes and from what
release 1.1's functional patch used. That patch added 1,152 gates and 13
registers. By function they were mostly AND-OR selects (AO32 320, AO332
241, AO21 18, AO33 11, OA332 18 and smaller OA forms), inverters (302),
AND and OR gates of two to five inputs (147), NAND2 and NOR2 (23), XOR2
and XNOR2 (12), OAI22 and OAI21 (10), and one flip-flop for about 90
gates. A condition inverted needs an inverter or an XOR, a term added a
NAND, NOR, AOI or OAI, a 2:1 select an AO22 or AOI22 with an inverter
(the kit has no mux cell), and a register bit with its read-back and
synchronous reset a scan flop (the registers' own SDFHx1), a NAND or
AND-OR for the reset and an AO22 for the read mux. Hold repair in metal
needs delay cells (the kit's HB cells), and a net that crosses to a
neighbouring cluster, 11 to 24 um away, needs a buffer of drive 4.

Every cluster holds the cells of the following table, all RVT as the
flow's own logic. Inputs are tied low by the cluster's TIELO, outputs are
open, and the TIEHI gives a constant 1 for a fix (an ID bit, say).

=======  ===========  =====  ==========
Kind     Cell         Count  Area, um2
=======  ===========  =====  ==========
INV      INVx1        2      0.087
BUF      BUFx2        1      0.073
BUF4     BUFx4        1      0.102
DLY1     HB1xp67      1      0.058
DLY4     HB4xp67      1      0.102
NAND2    NAND2x1      2      0.175
NOR2     NOR2x1       2      0.175
AOI21    AOI21x1      1      0.117
OAI21    OAI21x1      1      0.117
AOI22    AOI22x1      1      0.146
OAI22    OAI22x1      1      0.146
XOR2     XOR2x1       1      0.175
XNOR2    XNOR2x1      1      0.175
AO22     AO22x1       1      0.131
DFF      SDFHx1       1      0.365
TIELO    TIELOx1      1      0.044
TIEHI    TIEHIx1      1      0.044
Cluster               20     2.231
=======  ===========  =====  ==========

2 Count and spread
==================

Sites lie on a checkerboard, rows one pitch apart and sites two pitches
apart in a row, every other row offset by a pitch, so that every point
is within one pitch of a site (Manhattan). A site on a memory or a
branch moves to the nearest free point beside it. Each cluster is placed
into the free stretches of the rows around its site, largest cell first,
and is refused when its cells would lie farther than the spread from the
site. Where a cell then lies beyond the reach (19 um) of a whole cluster,
a cluster is added at it if one fits. The settings are in
``flow/LEVEL/spares.tcl``, and the figures in the following table.

=====================================  ==============  ==============
Figure                                 dpd_branch      bayamo_dpd
=====================================  ==============  ==============
Pitch, spread                          12 um, 8 um     11 um, 12 um
Sites on the lattice, placed           16, 14          49, 33
Clusters added for cover               6               13
Clusters                               20              46
Spare cells (tie cells included)       400             920
Spare area                             44.61 um2       102.61 um2
Cell area of release 1.1               2,072.8 um2     4,367.0 um2
Spare share                            2.15%           2.35%
=====================================  ==============  ==============

``make spare-distance-branch`` and ``spare-distance-top``
(``scripts/spare_distance.py``) measure, from the final DEF, every
standard cell's Manhattan distance (centre to centre) to the nearest
spare of each kind, and take the largest over the kinds. The bar is
20 um. The results are given in the following table.

=====================================  ==============  ==============
Figure                                 dpd_branch      bayamo_dpd
=====================================  ==============  ==============
Cells measured                         14,043          30,870
Largest distance                       28.54 um        48.60 um (strip
                                                       east of the
                                                       branches)
Cells over 20 um, outside the two      186             763
regions named below
Registers farthest from a spare flop   .               hclk 15.17 um,
                                                       orx_clk 25.11 um,
                                                       tx_clk 15.23 um
Verdict                                FAIL            FAIL
=====================================  ==============  ==============

The check fails at both levels, and the miss is listed in the README.
At the top the channel between the branches (612 cells, 5.6 um high)
and the strip east of them (66 cells, 1.9 um wide) cannot hold a
cluster. The channel is served from the clusters placed in it and at
its mouth, and none of its cells is over the bar; 32 cells of the strip
are, up to 48.6 um from the nearest full cluster (c033). The 763 cells
outside those regions lie between the master-copy memories and beside
the observation memory (x 20 to 60 um, y 20 to 40 um), where the rows
are 85 to 91% full, and every one is set by the flip-flop: no stretch of
1.35 um free of M2 wiring lies within reach there, so the nearest spare
flop is up to 25.4 um away (orx_clk registers up to 25.1 um, against the
job's 20 um). At the branch the 186 cells lie in the 3 um column west of
the register files (x 1 to 2 um), up to 28.5 um from an OAI21, NOR2 or
DLY4. Moving standing cells would make room, which a spare ECO must not
do. ``make spare-distance-fault`` (the branch's list without its NAND2
cells) fails as it must.

3 Connection
============

Every input of a cluster is tied to the net ``spare_cNNN_lo`` of its
own TIELO, and every output is open. Spare flip-flops have CLK, D, SI
and SE tied low, so they are on no clock tree, in no chain and
unclocked, and the trees are release 1.1's (``clock_tree`` frozen). All
names begin with ``spare_``. The spare list of each level
(``doc/spares/LEVEL_spares.txt``, written by the spare stage and copied
by ``make spare-lists``) gives cell, kind, master, cluster, place and
tied pins, and goes into the hand-off. The hand-off timing check accepts
unclocked-register and unconstrained-endpoint findings only for cells on
that list (46 spare flop CLK pins in all nine mode and corner cases), and
``make handoff-unclocked-fault`` (a chain flop's clock pin left open)
fails as it must.

4 Layout
========

The stage (``flow/common/spares.tcl``) starts from the finish stage's
database, takes the fill out, locks every standing cell, places the
clusters into free sites, checks that no standing cell moved and puts
the fill back. Three masters (SDFHx1, XOR2x1, XNOR2x1) have M2 shapes of
their own and are placed only where no M2 wire of the layout lies within
20 nm of them. Only the tie nets are routed, on M2 and M3, by
``flow/common/hold_route.tcl``: in a scratch session from the DEF every
other net is made a special net with its wiring as special shapes, which
the router only avoids, and ``scripts/def_splice.py`` then splices the
routed tie nets into the layout's DEF. Every other net keeps its text in
the DEF. Where the router finds no access to a spare's pin under the
held wires, or the spliced layout shows a marker at a spare (end-of-line
keep-out, which the router does not honour against special shapes),
``scripts/spare_avoid.py`` marks that place and the clusters are placed
again. The rounds are given in the following table.

=====================================  ================  ================
Figure                                 dpd_branch        bayamo_dpd
=====================================  ================  ================
Nets held                              16,338            33,699
Special shapes of the held nets        238,319           527,344
Rounds to a clean layout               3                 4
Places avoided                         7                 20
Wall time a round (placement)          37 to 41 s        112 to 133 s
Markers and wiring faults at the end   0, 0              0, 0
=====================================  ================  ================

The configurations bound the change before the sign-off run: no cell
moved (``cells_moved`` 0), and no net routed again but a tie net
(``nets_rerouted`` 20 and 46, one a cluster). ``[frozen]`` keeps ports,
netlist, clock tree, logic, placement, pins, pin order and outline
against release 1.1's DEF, with ``except = ["spare_*"]``, and the layers
from V3 to M7 unchanged, since the tie nets stay on M2 and M3. Sign-off
counts 20 and 46 nets routed again and no cell moved, and its frozen
check passes all 17 items at both levels.

``make measure-branch`` and ``measure-top`` give every mode's insertion
and skew equal to release 1.1's within 0.1 ps. The clock arrivals of
every sink moved by up to 0.2 ps at the branch (func, SS), which the
extraction gives for the tie wires beside the clock wires: the release
1.1 layout written to DEF and read back, without spares, gives release
1.1's arrivals exactly. The clock wires themselves are unchanged.

5 Scan
======

Spare flip-flops are in no chain. The chain check and the flush read
their exclusions from the spare list (``--spares``), not from a name
pattern: every scan flop not on the list must be on a chain and on
scan_en, and every listed spare must be tied exactly as listed to a
listed tie cell. ``make chains-spare-fault`` (a functional flop taken off
its chain) and ``chains-used-spare-fault`` (a used spare clocked and
chained but left off scan_en) fail as they must. The chains stay 16 at
the top, 503 to 514 flops, and the chain files do not change.

6 Sign-off
==========

Runs F8 (dpd_branch) and TE2 (bayamo_dpd) were made from commit 3b7b255
with ``--record`` and end on SIGNOFF PASS, 29 and 30 items, in func,
shift and capture at SS, TT and FF. Their figures are compared with
release 1.1's runs F7 and TE1 in the following table.

===========================  ============  ============  ============  ============
Figure                       F7            F8            TE1           TE2
===========================  ============  ============  ============  ============
Setup slack, worst           +29.98 ps     +29.97 ps     +40.60 ps     +40.58 ps
Hold slack, worst            +9.59 ps      +9.58 ps      +13.68 ps     +13.68 ps
Power at the workload, SS    22.104 mW     22.105 mW     77.474 mW     77.478 mW
Leakage                      335.47 uW     335.93 uW     731.72 uW     732.79 uW
Static IR drop               0.914%        0.914%        1.568%        1.568%
Wire length                  63,218 um     63,534 um     163,065 um    163,904 um
Cell area                    2,072.84 um2  2,117.45 um2  4,367.02 um2  4,469.63 um2
Placed cells                 14,043        14,443        30,870        31,790
Port skew                    10.16 ps      10.15 ps      4.88 ps       4.87 ps
Cells moved                  0             0             0             0
Nets routed again            0             20            3,894         46
===========================  ============  ============  ============  ============

Cell area grew by the spares' 44.61 and 102.61 um2 exactly, and leakage
by 0.46 and 1.07 uW. Slack moved by at most 0.014 ps and the drop not at
all. The wire added is the tie nets' (316 and 838 um). ``runs/signoff.csv``
was recorded again by these runs. The following lines are excerpts of
the reports.

::

    PASS  frozen       17 of 17 items passed
            note: netlist: frozen.except allows 874 changes
            note: clock_tree: frozen.except allows 46 changes
            note: logic: frozen.except allows 46 changes
    SIGNOFF PASS dpd_branch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bayamo_dpd: 30 passed; not applicable: antenna, rebuilt, faults, record
