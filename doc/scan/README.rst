.. ---------------------------------------------------------------------------
.. README.rst : scan chains of both levels, for the test team
.. ---------------------------------------------------------------------------

===========================
Bayamo-DPD scan chains
===========================

``bayamo_dpd`` has sixteen scan chains of 503 to 514 scan flops, 8,072
flops in all, with four negative-level lockup latches. Each of the two
``dpd_branch`` instances carries four chain segments of its own, 1,882
flops with one lockup latch, which the top stitches into its chains 0 to
7. The chains shift on scan_clk at 10 ns (100 MHz) through the clock
controllers of the three trees. This folder holds one chain file a level,
written by the layout flow when it stitched the chains after global
placement:

* ``bayamo_dpd_chains.txt`` holds the top, from the layout of run TE1
  (release 1.1). Its chains are those of run TF5 (release 1.0) with the
  13 flops that the release 1.1 patch added, each placed after the
  nearest flop of its clock in that flop's chain.
* ``dpd_branch_chains.txt`` holds the branch, from the layout of run F6,
  which run F7 keeps unchanged.

Runs F6 and TF5 were made from commit 9dc7458, F7 and TE1 from e25c324. Each file is the flow's own chain
file of that layout with one comment line added at its head. A new layout
will change the files, and every figure below names the run it comes from.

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
lockups N    Lockup latches on the chain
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
           and ``DLLx1`` for a lockup latch. Later repairs can change a
           flop's drive strength or threshold in the final netlist, never
           its function.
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
``DLLx1_ASAP7_75t_R``, transparent while its clock is low, clocked by the
tree of the flop ahead of it, and its file line gives that tree. It holds
the bit of the last flop of the earlier tree through the high phase, so a
flop on the next tree cannot take the new bit under skew. The latches are
named ``scan_lockup_C_N``, with C the chain and N the crossing within it,
at the top level (chains 8 and 14) and inside each branch (segment 3).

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

No chain of runs TE1 and F6 has an inversion between its cells other than
the flops' own, so P equals the flop count modulo 2. The chains of 504
flops have parity 0 and those of 503 flops parity 1.

For example, chain 8 of the top holds 453 tx_clk flops at positions 0 to
452, the lockup latch at 453 and 50 orx_clk flops at 454 to 503. Position
452 has inversion 0, the latch and position 454 both have inversion 1, and
the chain's parity is 1.

2 Chains of bayamo_dpd
======================

The chains of the top in run TE1 are given in the following table. Chains
12, 13 and 15 took the patch's flops (1, 11 and 1); the rest are as in
run TF5. The
lockup column counts a branch segment's own latch.

=====  ======  =======  ======  =============================================
Chain  Flops   Lockups  Parity  Content in shift order
=====  ======  =======  ======  =============================================
0      504     0        0       33 top tx_clk, u_branch_main segment 0 (471)
1      504     0        0       34 top tx_clk, u_branch_main segment 1 (470)
2      504     0        0       33 top tx_clk, u_branch_main segment 2 (471)
3      504     0        0       33 top tx_clk, u_branch_peak segment 0 (471)
4      504     0        0       34 top tx_clk, u_branch_peak segment 1 (470)
5      504     0        0       33 top tx_clk, u_branch_peak segment 2 (471)
6      504     1        0       34 top tx_clk, u_branch_main segment 3 (333
                                tx_clk, lockup latch, 137 orx_clk)
7      504     1        0       34 top tx_clk, u_branch_peak segment 3 (333
                                tx_clk, lockup latch, 137 orx_clk)
8      503     1        1       453 top tx_clk, ``scan_lockup_8_0``, 50 top
                                orx_clk
9      504     0        0       top orx_clk
10     503     0        1       top orx_clk
11     504     0        0       top orx_clk
12     504     0        0       top orx_clk
13     514     0        0       top orx_clk
14     504     1        0       395 top orx_clk, ``scan_lockup_14_0``, 109
                                top hclk
15     504     0        0       top hclk
=====  ======  =======  ======  =============================================

The longest chain holds 514 flops and the shortest 503, a spread of 2.2%
against the 10% that the specification allows. Chain i runs from
scan_in[i] to scan_out[i] for every i. No chain ends on the first stage of
a synchronizer, nor on a register from which a listed clock-domain crossing
starts, so every scan_out port is driven from a plain data register.

3 Branch segments and stitching
===============================

Each branch has four segment ports, scan_in[3:0] and scan_out[3:0]. The
segments of run F6 are given in the following table.

=======  ======  =======  ======  ==========================================
Segment  Flops   Lockups  Parity  Content in shift order
=======  ======  =======  ======  ==========================================
0        471     0        1       tx_clk
1        470     0        0       tx_clk
2        471     0        1       tx_clk
3        470     1        0       333 tx_clk, ``scan_lockup_3_0``, 137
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

Every scan flop of both netlists is on exactly one chain (section 6). The
top netlist of run TF5 also holds 35 flops that are not scan flops and
never shift. They are given in the following table. The branch has none.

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

The reset synchronizers' last two stages (``retime1``, ``retime2``) are
scan flops on the chains, so a capture can set or clear the synchronous
reset of a domain. ATPG must treat the ten asynchronously cleared flops as
state outside the chains that the reset ports set.

The memories are not scanned. In test_mode every memory wrapper gives zero
read data, so no memory output reaches a capture.

5 Modes and shift
=================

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

A chain shifts on the rising edge of scan_clk. The constraints give each
scan port 30% of the scan_clk period (3.0 ns) in shift, counted from the
mean arrival of scan_clk at the flops of the tree that the port meets:
scan_in at the chain's first tree and scan_out at its last. The mean
arrivals of run TF5 in shift are given in the following table, in ps from
the scan_clk port.

=============  ==============  ========  ========
Tree           Clock in shift  Mean SS   Mean FF
=============  ==============  ========  ========
tx_clk         scan_clk_tx     239.4     141.6
orx_clk        scan_clk_orx    226.1     132.4
hclk           scan_clk_hclk   146.5     86.9
=============  ==============  ========  ========

In shift mode the worst setup slack of run TF5 is +374.1 ps at SS, and the
worst hold slack +35.0 ps at SS and +11.7 ps at FF. Those figures cover
every shift path, lockup latch and scan port of the top, with each branch
taken from its timing views. Run F6 timed the branch's own shift paths on
scan_clk at 10 ns, with a worst setup slack of +4410.3 ps at SS and a
worst hold slack of +34.3 ps at SS and +9.6 ps at FF.

The top's shift constraints cut the hold check on paths from another tree
into the D pin of a scan flop, because scan_en holds every scan flop on
its SI input. Run TF5 therefore needed none of the 1,184 shift hold
buffers of run TF4. The chain check of the layout proves that every SE
pin hangs on the scan_en port through buffers alone and is not inverted.
From release 1.2 the spare flip-flops of both levels are the only scan
flops outside that rule: the chain check reads them from the level's
spare list and requires each to be tied low as listed, so a spare that a
metal fix uses must leave the list, take scan_en and join a chain.
Every hop of a chain ends on an SI pin or a lockup latch and keeps its
hold check, as do the flops without scan.

6 Flush on the routed netlists
==============================

A flush pattern was shifted through every chain of the routed netlists
(``make flush-branch`` and ``make flush-top``). The top run took the final
top netlist of run TF5 with the final branch netlist of run F6 in both
branch instances, and the branch run took F6's netlist. Each netlist was
written in the same final stage as the DEF that sign-off read in its run,
and the copies in the flush folders carry the same hashes as those
netlists. The chain files were the flow's files that this folder copies.

Each chain took eight ones, its own number as five bit pairs and then 0011
repeated, long enough to pass through the longest chain. The testbench
checked scan_out against the pattern ``cells`` shifts later, inverted
where the parity is 1, and after every shift the QN of each flop and the Q
of each lockup latch against its position and inversion. It also checked
each header against its list and that every scan flop of the netlists sits
on exactly one chain, the spare flip-flops of the levels' spare lists
excepted (release 1.2). test_mode and then scan_en rose with scan_clk low,
each followed by 20 ns, and scan_in changed and scan_out was read 2.5 ns
after each falling edge of scan_clk. The fast clocks ran free at 1105.92
and 552.96 MHz and hclk at 400 MHz at the top, and the reset ports were
held low. The results are given in the following table.

==========  ======  ======  ====================  ==================================
Level       Run     Shifts  Result                Coverage
==========  ======  ======  ====================  ==================================
bayamo_dpd  TF5     1,060   16 passed, 0 failed   8,059 scan flops, none on no
                                                  chain, none listed twice
dpd_branch  F6      992     4 passed, 0 failed    1,882 scan flops, none on no
                                                  chain, none listed twice
==========  ======  ======  ====================  ==================================

No chain showed a wrong or unknown bit at its port or in any cell. The
fault target ``make flush-branch-fault`` leaves one flop of segment 1 out
of a copy of the branch chain file and makes the header match. It was run
on the branch netlist of run F5 and not repeated on F6. There it failed as
it must (3 passed, 2 failed). The flop was
found on no chain, and scan_out[1] was unknown after 469 shifts.

The following were not checked:

* The flush runs without delays, so hold on the shift paths and the
  lockup latches under real skew rest on static timing in shift mode
  (section 5).
* Capture was not simulated, and this project has produced no ATPG
  pattern set or fault coverage.
* The flush held the reset ports low and every other functional input at
  0. No run shifted with a reset port high.
