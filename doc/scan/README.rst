.. ---------------------------------------------------------------------------
.. README.rst : scan chains of the five levels, for the test team
.. ---------------------------------------------------------------------------

===========================
Bayamo-DPD scan chains
===========================

``bayamo_dpd`` has sixteen scan chains of 506 scan flops each, 8,096
flops in all, with four negative-level lockup latches. Each of the two
``dpd_branch`` instances carries four chain segments of its own, 1,890
flops with one lockup latch, which the top stitches into its chains 0 to
7. The chains shift on scan_clk at 10 ns (100 MHz) through the clock
controllers of the three trees. Both speed grades are built from the same
RTL by the same flow. Their chains have the same lengths, clocks, lockup
latches and parities, while the flops that fill each chain and their order
differ with the placement.

This folder holds one chain file a level. The layout flow writes it when
it stitches the chains after global placement, and ``make chain-files``
copies it here with one comment line added at its head. The current
files are given in the following table, with the run of record of each
layout and the commit that the run was made from. The branch files are
those of release 1.6, whose release clone of 1dc1c69 wrote the same
chains, and release 1.7's clone of 9461335 built all five layouts with
the same final DEF files.

==========================  ===============  ====  ========
File                        Level            Run   Commit
==========================  ===============  ====  ========
bayamo_dpd_chains.txt       bayamo_dpd       TE11  7f83d21
dpd_branch_chains.txt       dpd_branch       F13   5aedd3e
bayamo_dpd_1229_chains.txt  bayamo_dpd_1229  QT10  705eac7
dpd_branch_1229_chains.txt  dpd_branch_1229  QF8   855212f
bayamo_dpd_b_chains.txt     bayamo_dpd_b     OB7   705eac7
==========================  ===============  ====  ========

``bayamo_dpd_b`` is the base grade's top laid out in outline B, on the
base grade's netlist and branch (specification, section 9.4). Its 16
chains are stitched by its own placement, in an order of their own, with
the lengths, clocks, lockup latches and parities of the other tops' chains
(section 2). The chain check writes them to
``build/bayamo_dpd_b/chains.rpt``, and ``make flush-top-b`` shifts every
chain of its final netlist (section 6.1).

Each top is stitched with the branch file of its own grade. The first
line of a file names the copy rule and the stitch step, and the second
the step that wrote the chains. A new layout will change the files, and
every figure below names the run it comes from.

1 Reading a chain file
======================

1.1 Format
----------

Lines that start with ``#`` are comments. Each chain starts with a header
line, followed by one line for every cell on the chain, in shift order.
The header fields are given in the following table.

===========  ===================================================================
Field        Meaning
===========  ===================================================================
chain N      Chain number, equal to the bit of scan_in and scan_out it uses
scan-in      Port (top) or segment input pin (branch) that feeds the chain
scan-out     Port or segment output pin that the chain drives
cells N      Scan flops on the chain. Lockup latches are not counted.
lockups N    Lockup latches on the chain, a branch segment's own included
parity P     Inversion from the scan-in pin to the scan-out pin, 0 or 1
clocks       Trees that the chain passes, in shift order, comma separated
===========  ===================================================================

The cell lines have the fields given in the following table.

=========  =====================================================================
Field      Meaning
=========  =====================================================================
position   Place on the chain, 0 next to scan-in. A lockup latch takes a
           position of its own.
cell       Instance name in the final netlist. In the top file a branch cell
           is named through its instance (``u_branch_main/...``).
master     Master when the chains were stitched, ``SDFHx*`` for a scan flop
           and ``DLLx1_ASAP7_75t_R`` for a lockup latch. Later repairs can
           change a flop's drive strength or threshold in the final netlist,
           never its function.
clock      Tree that clocks the cell: tx_clk, orx_clk or hclk
inversion  Inversion from the scan-in pin to this cell's scan input (SI of a
           flop, D of a latch), 0 or 1
=========  =====================================================================

1.2 Order and length
--------------------

Position 0 is the cell nearest scan-in, so the first bit shifted in ends in
the last flop after a full load. A chain takes exactly ``cells`` shifts to
load or unload. A lockup latch is transparent while its clock is low and
passes the bit of the flop ahead of it within the same shift, so it adds a
position but no shift.

1.3 Clocks
----------

The clock column names the tree, not the clock that the tree carries. In
shift every tree carries scan_clk through its controller's clock mux, so
all cells of all chains shift on the same scan_clk edge, spread only by the
skew between the trees. In capture the tx_clk and orx_clk trees carry the
controllers' full-rate pulses and the hclk tree carries scan_clk. Every
chain passes its trees in the order tx_clk, orx_clk, hclk.

1.4 Lockup latches
------------------

A lockup latch sits at every change of tree within a chain. It is a
``DLLx1_ASAP7_75t_R``, transparent while its clock is low. Its clock pin
is joined to the root of the tree of the flop ahead of it, the tree takes
it in as a sink, and its file line gives that tree. It holds the bit of the
last flop of the earlier tree through the high phase, so a flop on the next
tree cannot take the new bit under skew. The latches are named
``scan_lockup_C_N``, with C the chain and N the crossing within it, at the
top level (chains 8 and 14) and inside each branch (segment 3).

1.5 Inversion
-------------

The ASAP7 scan flop ``SDFH`` has only a QN output, so every flop passes the
complement of its bit to the next cell on the chain. Lockup latches do not
invert. Let b be the bit driven on scan-in, inv the inversion of a cell and
P the chain's parity. The following then hold:

* The bit that the cell holds (the level it took from SI) is b XOR inv.
* A bit s held in a cell reaches scan-out as s XOR inv XOR P.
* A bit driven on scan-in reaches scan-out as b XOR P, ``cells`` shifts
  later.

No chain of runs F13, QF8, TE11, QT10 and OB7 has an inversion between
its cells other than the flops' own, so P equals the flop count modulo 2.
At the top every chain holds 506 flops and has parity 0. In the branch
the segments of 473 flops have parity 1 and those of 472 flops parity 0.

For example, chain 8 of the top holds 453 tx_clk flops at positions 0 to
452, the lockup latch at 453 and 53 orx_clk flops at 454 to 506. Position
452 has inversion 0, the latch and position 454 both have inversion 1, and
the chain's parity is 0.

2 Chains of bayamo_dpd
======================

The chains of the top in runs TE11, QT10 and OB7 are given in the
following table. The three runs have the same chains, counted by kind and
clock. The lockup column counts a branch segment's own latch.

=====  ======  =======  ======  =============================================
Chain  Flops   Lockups  Parity  Content in shift order
=====  ======  =======  ======  =============================================
0      506     0        0       33 top tx_clk, u_branch_main segment 0 (473)
1      506     0        0       34 top tx_clk, u_branch_main segment 1 (472)
2      506     0        0       33 top tx_clk, u_branch_main segment 2 (473)
3      506     0        0       33 top tx_clk, u_branch_peak segment 0 (473)
4      506     0        0       34 top tx_clk, u_branch_peak segment 1 (472)
5      506     0        0       33 top tx_clk, u_branch_peak segment 2 (473)
6      506     1        0       34 top tx_clk, u_branch_main segment 3 (335
                                tx_clk, lockup latch, 137 orx_clk)
7      506     1        0       34 top tx_clk, u_branch_peak segment 3 (335
                                tx_clk, lockup latch, 137 orx_clk)
8      506     1        0       453 top tx_clk, ``scan_lockup_8_0``, 53 top
                                orx_clk
9      506     0        0       top orx_clk
10     506     0        0       top orx_clk
11     506     0        0       top orx_clk
12     506     0        0       top orx_clk
13     506     0        0       top orx_clk
14     506     1        0       392 top orx_clk, ``scan_lockup_14_0``, 114
                                top hclk
15     506     0        0       top hclk
=====  ======  =======  ======  =============================================

The top's own flops are 721 on tx_clk, 2,975 on orx_clk and 620 on hclk,
4,316 in all. Every chain holds 506 flops, a spread of 0.0% against the
10% that the specification allows (chain check of runs TE11, QT10 and
OB7). Chain i runs from scan_in[i] to scan_out[i] for every i. No chain
ends on the first stage of a synchronizer, nor on a register from which a
listed clock-domain crossing starts, so every scan_out port is driven from
a plain data register.

3 Branch segments and stitching
===============================

Each branch has four segment ports, scan_in[3:0] and scan_out[3:0]. The
segments of runs F13 and QF8 are given in the following table. Both runs
have the same segments, counted by kind and clock.

=======  ======  =======  ======  ==========================================
Segment  Flops   Lockups  Parity  Content in shift order
=======  ======  =======  ======  ==========================================
0        473     0        1       tx_clk
1        472     0        0       tx_clk
2        473     0        1       tx_clk
3        472     1        0       335 tx_clk, ``scan_lockup_3_0``, 137
                                  orx_clk
=======  ======  =======  ======  ==========================================

The top's RTL ties the segment inputs low and leaves the segment outputs
open. The layout flow then stitches each segment into one top chain, main
segments 0 to 3 into chains 0, 1, 2 and 6 and peaking segments 0 to 3 into
chains 3, 4, 5 and 7. Every such chain starts with 33 or 34 top tx_clk
flops, so that no scan_in port drives a branch pin directly, and ends with
the segment, so that its scan_out port is driven from the branch pin.

In the top file a segment's cells keep their branch order, and each
inversion equals the branch file's value XOR the inversion at the segment
input. In chain 0, for example, the segment input follows 33 flops and
has inversion 1, so the branch's position 0 (inversion 0) appears at the
top's position 33 with inversion 1. Both branch instances carry the same
segments, because they are the same hardened netlist, and the mirrored
placement of the peaking copy does not change its chains.

4 Cells outside the chains
==========================

4.1 Flops without scan
----------------------

The flush of section 6 confirms that every scan flop of the netlists is
on exactly one chain, except the spare flops of section 4.2. The final top
netlists of runs TE11, QT10 and OB7 also hold 35 flops that are not scan
flops and never shift. They are given in the following table. The branch
netlists of runs F13 and QF8 have none.

.. list-table::
   :header-rows: 1
   :widths: 34 8 26 32

   * - Cells
     - Count
     - Master
     - Reason
   * - ``u_occ_tx.*``, ``u_occ_orx.*``
     - 22
     - DFFHQNx1_ASAP7_75t_R
     - The clock controllers' own registers, clocked from their ports
   * - ``u_hclk_root.*``
     - 3
     - DFFHQNx1_ASAP7_75t_R
     - The hclk root's three stages
   * - ``hold1_n`` and ``hold2_n`` of ``u_rst_tx``, ``u_rst_orx``, ``u_rst_h``
     - 6
     - DFFASRHQNx1_ASAP7_75t_R
     - First two stages of each reset synchronizer, cleared asynchronously
   * - ``stage1`` and ``stage2`` of ``u_tx_alive_orx``, ``u_orx_alive_h``
     - 4
     - DFFASRHQNx1_ASAP7_75t_R
     - Flag synchronizers of the foreign resets, cleared asynchronously

Repair changed one of these masters to LVT, ``u_tx_alive_orx.stage2`` in
run OB7. Runs TE11 and QT10 keep the masters of the table.

The reset synchronizers' last two stages (``retime1``, ``retime2``) are
scan flops on the chains, so a capture can set or clear the synchronous
reset of a domain. ATPG must treat the ten asynchronously cleared flops as
state outside the chains that the reset ports set.

4.2 Spare flops
---------------

The spare cells that the layout places for metal-only changes include one
spare flop in each cluster, an ``SDFHx1_ASAP7_75t_R`` whose CLK, D, SE and
SI pins are tied low by the cluster's TIELO and whose output is open. It
is a scan flop on no chain, clocked by nothing, and reaches no capture.
The chain check and the flush take the spares from the level's spare list
(``doc/spares``). The counts of the chain check are given in the following
table.

===============  ====  ==========  ===========  =============
Level            Run   Scan flops  Spare flops  On the chains
===============  ====  ==========  ===========  =============
dpd_branch       F13   1,909       19           1,890
bayamo_dpd       TE11  4,362       46           4,316
dpd_branch_1229  QF8   1,909       19           1,890
bayamo_dpd_1229  QT10  4,361       45           4,316
bayamo_dpd_b     OB7   4,380       64           4,316
===============  ====  ==========  ===========  =============

The top's counts are of its own netlist, without the branches. A
metal-only change that uses a spare flop takes it off the list, joins its
CLK and SE pins to those of the nearest flop of its clock on a chain and
puts it on the chain after that flop. That chain then grows by one cell,
and the inversion of every later cell and the chain's parity turn over.
The change writes a new chain file and spare list, which then replace the
files of this folder and of ``doc/spares``. The chain check fails a used
spare that keeps its place on the list or stays off scan_en.

4.3 Memories
------------

The memories are not scanned. In test_mode every memory wrapper gives zero
read data, so no memory output reaches a capture. Their clock pins are on
the trees, most of them behind the gates of section 5.2, so every memory
is clocked at each shift edge, and shift and capture can change their
contents.

5 Modes and shift
=================

5.1 Modes
---------

The mode is selected by test_mode and scan_en, and the capture pulses by
test_occ_en, with the values given in the following table.

=======  =========  =======  ===============  ====================================
Mode     test_mode  scan_en  test_occ_en      Clocks on the trees
=======  =========  =======  ===============  ====================================
func     0          0        00               tx_clk, orx_clk, hclk
shift    1          1        held for the     scan_clk on all three trees
                             next capture
capture  1          0        bit 0 tx_clk,    two full-rate pulses on each enabled
                             bit 1 orx_clk    fast tree, scan_clk on the hclk tree
=======  =========  =======  ===============  ====================================

scan_clk must be low whenever test_mode or scan_en changes. The order of
the changes, the time that scan_clk stays low after each, and the capture
pulses are given in Bayamo-DPD clock controllers, sections 3 and 4.

5.2 Clock gates below the roots
-------------------------------

Below the controllers, 19 clock gates stop the clock of a memory pin or of
a register bank in the cycles that do not use it (specification, section
4.5). Each branch holds 6 of them and the top's own logic 7. The test
enable of every such gate is scan_en. The RTL connects it, and the
layout's scan step joins the test pin of every gate named ``*u_cg_*`` to
scan_en again, 6 gates in each of runs F13 and QF8 and 7 in each of runs
TE11, QT10 and OB7. The controllers' own gates are not among them. Their
test pins are tied low, and their muxes select scan_clk in shift.

In shift every gate passes scan_clk, so every scan flop and memory behind
a gate is clocked at each shift edge, and the test controller must hold
scan_en high for the whole of a shift. In capture the functional enables
decide. A pulse reaches a gated register or memory only if its enable,
computed from the shifted state, was high before that pulse, and a gated
register whose enable is low keeps its shifted value through the capture.
ATPG must therefore model the gates. Each is an integrated clock-gating
cell whose latch is open while its clock is low (``ICGx2``, ``ICGx4`` and
``ICGx5`` in the final netlists).

5.3 Shift timing
----------------

A chain shifts on the rising edge of scan_clk. The constraints give each
scan port of the top 30% of the scan_clk period (3.0 ns) in shift, counted
from the mean arrival of scan_clk at the flops of the tree that the port
meets: scan_in at the chain's first tree and scan_out at its last. Each
segment port of the branch takes half the period (5.0 ns) from the
branch's own mean (Bayamo-DPD timing constraints, section 4). The mean
arrivals in shift are given in the following table, in ps from the
scan_clk port at the top and from the clock ports at the branch, from the
clock report of each run.

===============  ====  =======  ==============  ========  ========
Level            Run   Tree     Clock in shift  Mean SS   Mean FF
===============  ====  =======  ==============  ========  ========
bayamo_dpd       TE11  tx_clk   scan_clk_tx     232.0     137.4
bayamo_dpd       TE11  orx_clk  scan_clk_orx    236.6     136.2
bayamo_dpd       TE11  hclk     scan_clk_hclk   150.5     89.2
bayamo_dpd_1229  QT10  tx_clk   scan_clk_tx     225.6     132.3
bayamo_dpd_1229  QT10  orx_clk  scan_clk_orx    217.3     124.7
bayamo_dpd_1229  QT10  hclk     scan_clk_hclk   139.3     84.1
bayamo_dpd_b     OB7   tx_clk   scan_clk_tx     240.8     143.0
bayamo_dpd_b     OB7   orx_clk  scan_clk_orx    254.7     151.2
bayamo_dpd_b     OB7   hclk     scan_clk_hclk   179.8     112.9
dpd_branch       F13   both     scan_clk        128.1     73.4
dpd_branch_1229  QF8   both     scan_clk        123.7     72.1
===============  ====  =======  ==============  ========  ========

The worst slacks in shift mode are given in the following table, in ps.
The sign-off rows cover every register and port path of the level, with
each branch of a top taken from its timing views. The flat rows come from
``make flat-timing`` and ``make flat-timing-b`` in the sign-off run of
7f83d21, which time both levels' final netlists as one.

=========================  ============  ========  ========  ========
Level                      Runs          Setup SS  Hold SS   Hold FF
=========================  ============  ========  ========  ========
dpd_branch, sign-off       F13           +4420.8   +18.6     +7.5
bayamo_dpd, sign-off       TE11          +379.2    +34.6     +12.2
bayamo_dpd, flat           TE11 and F13  +379.2    +34.0     +12.2
dpd_branch_1229, sign-off  QF8           +4437.3   +24.5     +9.9
bayamo_dpd_1229, sign-off  QT10          +316.4    +27.3     +12.4
bayamo_dpd_1229, flat      QT10 and QF8  +316.4    +24.5     +9.9
bayamo_dpd_b, sign-off     OB7           +243.5    +32.4     +12.4
bayamo_dpd_b, flat         OB7 and F13   +243.5    +32.4     +12.2
=========================  ============  ========  ========  ========

At every top the worst setup path in shift runs from the tx_clk
controller's window register to its own gate
(``u_occ_tx.window`` to ``u_occ_tx.u_gate.u_icg/ENA``), which is clocked by
tx_clk in every mode.

5.4 Hold and scan_en
--------------------

The top's shift constraints cut the hold check on paths from another tree
into the D pin of a scan flop, because scan_en holds every scan flop on
its SI input (Bayamo-DPD timing constraints, section 5). The chain check
of the layout proves that every SE pin hangs on the scan_en port through
buffers alone and is not inverted. At the top it traced 4,318 of 4,318
scan flops and branch pins (runs TE11, QT10 and OB7), and at the branch
1,890 of 1,890 scan flops (runs F13 and QF8). The listed spare flops are
the only scan flops outside that rule. The chain check reads them from the
level's spare list and requires each to be tied low as listed, so a spare
that a metal fix uses must leave the list, take scan_en and join a chain.
Every hop of a chain ends on an SI pin or a lockup latch and keeps its
hold check, as do the flops without scan. A tester that drops scan_en in
the middle of a shift would meet the untimed paths.

Every sign-off mode holds scan_en by case analysis. The own check ``make
scan-en-timing`` times its changes as a signal on the final layouts at SS,
TT and FF, at the SE pins of the scan flops and the test pins of the clock
gates, against the shift edges and capture pulses on either side of each
change (Bayamo-DPD timing constraints, section 6). In the sign-off run of
7f83d21 it passed 228 of 228 items at each grade, and as ``make
scan-en-timing-b`` at outline B, with scan_clk held low for 5,425.32 ps
(base grade and outline B) and 4,882.80 ps (1228.8 MHz grade) after each
scan_en change. The rise is checked for setup against the first shift edge
and for hold against the last capture pulse, and the fall for hold against
the last shift edge and for setup against the first capture pulse or
scan_clk capture edge. The worst slacks over the three corners are given
in the following table, in ps, with the corner of each.

===============  =====  ====  ==========  =========  ==========  =========
Level            Timed  Run   Rise setup  Rise hold  Fall setup  Fall hold
===============  =====  ====  ==========  =========  ==========  =========
dpd_branch       alone  F13   1440.8 SS   176.0 FF   4045.0 SS   2447.3 SS
bayamo_dpd       views  TE11  1652.5 SS   51.8 FF    3973.6 SS   2669.3 FF
bayamo_dpd       flat   TE11  3368.4 SS   58.1 FF    4020.4 SS   4962.8 FF
dpd_branch_1229  alone  QF8   874.3 SS    136.9 SS   3250.9 SS   2415.7 SS
bayamo_dpd_1229  views  QT10  1677.5 SS   30.9 FF    3710.5 SS   2662.0 FF
bayamo_dpd_1229  flat   QT10  2827.5 SS   51.7 FF    3710.5 SS   4974.3 FF
bayamo_dpd_b     views  OB7   1672.2 SS   61.6 FF    3975.2 SS   2685.6 FF
bayamo_dpd_b     flat   OB7   3400.9 SS   61.6 FF    4095.1 SS   4956.0 FF
===============  =====  ====  ==========  =========  ==========  =========

A branch timed alone is held to its side of the boundary budget. A top
timed with the branch's views includes its branch pins, and a flat top
includes every SE pin of both branches. The least rise hold is at the
peaking branch's scan_en pin against the last tx_clk pulse in run TE11, at
the main branch's scan_en pin against the last orx_clk pulse in run QT10,
and at the top's own orx_clk flops in run OB7. The gates' test pins have
at least 270.8 ps (base grade, the top's ``u_mem_obs`` gate), 154.4 ps
(1228.8 MHz grade, the top's ``u_mem_master_peak`` gate) and 251.7 ps
(outline B, the top's ``u_mem_master_main`` gate), each for the rise hold
at FF. The check also passed 228 of 228 items at each grade and at outline
B on the clock-tree databases, with the placement's estimated parasitics.
It takes the tester's own skew between scan_clk and scan_en at the ports
as zero, since the specification gives none.

6 Flush on the routed netlists
==============================

6.1 Runs and results
--------------------

A flush pattern was shifted through every chain of the final netlists by
``make flush-branch`` and ``make flush-top`` at each grade, and by ``make
flush-top-b`` at outline B, in the sign-off run of 7f83d21. Each top run
took the final top netlist with the final branch netlist of its grade in
both branch instances, outline B that of the base grade. Each netlist
was written in the final stage with the DEF that sign-off read, and the
chain files were the flow's files that this folder copies.

Each chain took eight ones, its own number as five bit pairs and then 0011
repeated, long enough to pass through the longest chain. The testbench
checked scan_out against the pattern ``cells`` shifts later, inverted
where the parity is 1, and after every shift the QN of each flop and the Q
of each lockup latch against its position and inversion. It also checked
each header against its list and that every scan flop of the netlists sits
on exactly one chain, the spare flops of the levels' spare lists excepted.
test_mode and then scan_en rose with scan_clk low, each followed by 20 ns,
and scan_in changed and scan_out was read 2.5 ns after each falling edge
of scan_clk. At the top the fast clocks ran free at the grade's
frequencies (1105.92 and 552.96 MHz, or 1228.8 and 614.4 MHz) and hclk at
400 MHz, and at the branch both clock ports took scan_clk. The reset
ports were held low. The results are given in the following table.

===============  ============  ======  ===================  =================================
Level            Runs          Shifts  Result               Coverage
===============  ============  ======  ===================  =================================
dpd_branch       F13           996     4 passed, 0 failed   1,890 scan flops, none on no
                                                            chain, none listed twice
bayamo_dpd       TE11 and F13  1,064   16 passed, 0 failed  8,096 scan flops, none on no
                                                            chain, none listed twice
dpd_branch_1229  QF8           996     4 passed, 0 failed   1,890 scan flops, none on no
                                                            chain, none listed twice
bayamo_dpd_1229  QT10 and QF8  1,064   16 passed, 0 failed  8,096 scan flops, none on no
                                                            chain, none listed twice
bayamo_dpd_b     OB7 and F13   1,064   16 passed, 0 failed  8,096 scan flops, none on no
                                                            chain, none listed twice
===============  ============  ======  ===================  =================================

No chain showed a wrong or unknown bit at its port or in any cell. The
make targets count the coverage as one more item, so they end with 5 and
17 passed at each grade and 17 at outline B.

6.2 Fault targets
-----------------

``make flush-branch-fault`` leaves the cell at position 100 of chain 1 out
of a copy of the branch chain file and makes the header match, and it
passes only if the flush fails. ``make scan-gates-fault`` runs the scan
step's join on the routed branch with the gates' test pins tied low
instead, and passes only if the flush fails. The release 1.4 power run
record gives the second on run F11's branch, the first layout with the
gates, where chains 0 and 3 failed with unknown bits at their ports.
Both targets, and ``make chains-fault``, were run on release 1.4's
layouts at both grades in the release clone of a424e4b during release
1.4.1 (Bayamo-DPD release 1.4.1 record). The flush failed as it must on
the shortened chain 1 (260 wrong bits at the port, at F12 and QF5) and
on the gates held off (chains 0 and 3, 521 unknown bits each, at F12 and
QF5). ``make chains-fault`` ended in exit 2 there: the SE pin that it
takes off scan_en was the first of the DEF, which since release 1.4 is a
clock gate's, so the chain check passed. Release 1.4.1 makes the fault
skip the gates, and the check then fails as it must at both grades
(scan_en does not reach u_write_port.sens_fields[30] at F12 and
u_trap.rate[9] at QF5). The chain check judges the scan flops' SE pins
and the flush the gates' test pins.

On release 1.6's layouts (F13 and QF8, in a copy of the release clone's
build, ``scripts/fault_targets.sh``) all three targets passed at both
grades: the flush of the shortened chain 1 failed with 261 wrong bits at
the port at F13, and the chain check failed on the changed port clock
(Bayamo-DPD release 1.6 record, section 9). They passed again at both
grades on release 1.7's layouts (Bayamo-DPD release 1.7 record, section
3).

6.3 Not checked
---------------

The following were not checked:

* The flush runs without delays, so hold on the shift paths and the
  lockup latches under real skew rest on static timing in shift mode
  (section 5.3).
* Capture into the chains was not simulated, and this project has
  produced no ATPG pattern set or fault coverage.
* The flush held the reset ports low and every other functional input at
  0. No run shifted with a reset port high.
* The chain and flush checks judge only the spares that the lists name. A
  functional cell that loads a spare's tie net is not flagged.
