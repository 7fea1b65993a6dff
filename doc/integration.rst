.. ---------------------------------------------------------------------------
.. integration.rst : what the SoC and its software provide
.. ---------------------------------------------------------------------------

=================================
Bayamo-DPD integration notes
=================================

Bayamo-DPD sits between the crest-factor reducer and the main and peaking
interpolators of one transmit chain. The front-end SoC places eight
copies. Each copy is a hard block of 187.11 by 103.95 um in ASAP7 that
uses the metal layers M1 to M7 and takes its supply from the SoC's M8.
These notes give what the SoC and its software must provide. Ports and
registers are specified in the Bayamo-DPD interface document, and the
views that the SoC receives are described in Bayamo-DPD hand-off views.

The figures come from the layout of run TF5 (top) with run F6
(``dpd_branch``), both made from commit 9dc7458, on which sign-off passes
at both levels. A later layout will change the clock figures of section
1, which are therefore kept in tables that name their run. The memories
of the block (fakeram and fakeregfile macros) have a typical Liberty view
only, so every figure that rests on them is marked as an estimate.

1 Clocks
========

1.1 Clock ports
---------------

The clock ports and the clock that each tree carries in each mode are
given in the following table. The three functional clocks are
asynchronous to one another. Each port feeds one clock controller at the
root of its tree, which selects the tree clock of each mode (Bayamo-DPD
clock controllers, section 2).

==========  ============  ======  ==========================  ===========  =============  =============
Port        Frequency     Edge    Source                      func         shift          capture
==========  ============  ======  ==========================  ===========  =============  =============
tx_clk      1105.92 MHz   west    SoC clock generator,        tx_clk_occ   scan_clk_tx    tx_clk_occ
                                  shared with the neighbours
orx_clk     552.96 MHz    south   Observation link            orx_clk_occ  scan_clk_orx   orx_clk_occ
hclk        400 MHz       north   Fabric                      hclk_root    scan_clk_hclk  scan_clk_hclk
scan_clk    100 MHz       north   Chip test controller        none         the three      the hclk tree
                                                                           trees
==========  ============  ======  ==========================  ===========  =============  =============

In func the SoC holds test_mode and scan_en low and scan_clk low, and the
controllers ignore test_occ_en, which may be tied to 00.

1.2 Latency at the clock pins
-----------------------------

The latency from each clock port to the sinks of its tree in run TF5 is
given in the following table, in ps for the rising edge with the 5% derate
of the constraints. The mean is that of the registers of the top level
(the point from which the port budgets count), the latest flop includes
the flops inside both branches, and the insertion is the latest sink of
all, memory clock pins included. Where the insertion ends on a memory
clock pin it rests on the typical-only memory views and is an estimate.
Capture repeats func on the tx_clk and orx_clk trees and shift on the
hclk tree.

=======  ======  ========  =============  ========  =====  ===========  ================
Mode     Corner  Port      Tree clock     Earliest  Mean   Latest flop  Insertion
=======  ======  ========  =============  ========  =====  ===========  ================
func     SS      tx_clk    tx_clk_occ     253.4     280.7  309.4        320.9 (estimate)
func     SS      orx_clk   orx_clk_occ    231.2     260.7  288.1        297.7 (estimate)
func     SS      hclk      hclk_root      157.8     175.1  192.2        192.2
func     FF      tx_clk    tx_clk_occ     142.2     159.1  175.0        180.9 (estimate)
func     FF      orx_clk   orx_clk_occ    125.2     146.3  161.2        163.5 (estimate)
func     FF      hclk      hclk_root      89.2      98.1   107.4        107.4
shift    SS      scan_clk  scan_clk_tx    215.1     239.4  265.1        276.7 (estimate)
shift    SS      scan_clk  scan_clk_orx   199.2     226.1  250.9        260.5 (estimate)
shift    SS      scan_clk  scan_clk_hclk  132.1     146.5  160.8        160.8
shift    FF      scan_clk  scan_clk_tx    125.5     141.6  156.5        162.4 (estimate)
shift    FF      scan_clk  scan_clk_orx   112.0     132.4  146.6        148.9 (estimate)
shift    FF      scan_clk  scan_clk_hclk  79.0      86.9   95.3         95.3
=======  ======  ========  =============  ========  =====  ===========  ================

The project's clock measurement covers SS and FF only. Sign-off's clock
check of the same layout also gives the mean arrival at TT, as given in
the following table in ps for run TF5. Its register set differs slightly
from the one above, and at SS it gives 283.3 ps for tx_clk_occ, 263.1 ps
for orx_clk_occ and 175.9 ps for hclk_root.

=============  =================  =======
Tree clock     Modes              Mean TT
=============  =================  =======
tx_clk_occ     func, capture      205.0
orx_clk_occ    func, capture      189.3
hclk_root      func               126.0
scan_clk_tx    shift              177.9
scan_clk_orx   shift              167.3
scan_clk_hclk  shift, capture     108.6
=============  =================  =======

Each functional clock port also clocks its controller's own registers,
ahead of the tree. In run TF5 at SS they see tx_clk at 269.8 to 306.3 ps,
orx_clk at 246.4 to 280.8 ps and hclk at 164.6 to 189.0 ps after the port.

1.3 Balance point
-----------------

tx_clk is shared with the crest-factor reducer and the interpolators, and
the SoC balances all three to an insertion delay of 350 ps. The block
keeps its own insertion on the tx_clk and orx_clk trees under 350 ps to
every flop and memory clock pin in every mode, func, shift and capture,
at SS and FF. The project's clock check applies that cap to both trees
whichever clock they carry, and it passes on run TF5. The largest
insertions at SS in run TF5 are given in the following table, in ps.
Each ends on a memory clock pin and is an estimate.

========  =============  =================  =========
Tree      Tree clock     Modes              Insertion
========  =============  =================  =========
tx_clk    tx_clk_occ     func, capture      320.9
tx_clk    scan_clk_tx    shift              276.7
orx_clk   orx_clk_occ    func, capture      297.7
orx_clk   scan_clk_orx   shift              260.5
========  =============  =================  =========

The controllers' own registers, clocked from the port ahead of the tree,
see tx_clk at up to 306.3 ps and lie under the cap as well. The SoC
balances on the block's mean arrival at its port registers, from which
the port budgets count. At SS the tx_clk mean of 280.7 ps leaves 69.3 ps
of SoC tree ahead of the tx_clk pin to reach 350 ps. The port registers lie within 11.4 ps of
their tree's mean in every mode at SS and FF (run TF5), and sign-off
measured at most 4.4 ps of port skew.

In shift the trees carry scan_clk, which enters on the north edge. In run
TF5 the scan_clk port buffer is one ``BUFx16f_ASAP7_75t_L`` that drives
the three clock muxes alone. Its insertion on the orx_clk tree is 260.5
ps at SS, against 355.6 ps in run TF4, which exceeded the cap, and the
latest flop on that tree sees scan_clk at 250.9 ps.

2 Port budgets
==============

The constraints give each port an external delay, counted from the mean
arrival of its tree clock at the block's port registers. Every minimum
delay is 0, so the block's outputs change no earlier than the clock edge
at its port registers, and its inputs may change right at that edge. The
constraints take every input as driven by a ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 10 fF. The budgets by interface are given in the following table, as the
SoC's share in ps. The block's share in func is the period less the
SoC's share and the setup uncertainty (3% of the period).

====================  =====================================  ======  =======  =====  ============
Interface             Ports                                  func    capture  shift  Block, func
====================  =====================================  ======  =======  =====  ============
Sample input          s_axis_tx_tvalid, s_axis_tx_tdata      405     405      3000   472.1
Branch outputs        m_axis_main_*, m_axis_peak_*           360     360      3000   517.1
Observation input     s_axis_orx_tvalid, s_axis_orx_tdata    900     900      3000   854.2
AHB-Lite inputs       hsel, haddr, htrans, hwrite, hsize,    1000    3000     3000   1425.0
                      hwdata, hready
AHB-Lite outputs      hrdata, hreadyout, hresp, irq          1000    3000     3000   1425.0
Scan, tx_clk tree     scan_in, scan_out at tx_clk flops      271.27  271.27   3000   605.8
Scan, orx_clk tree    scan_in, scan_out at orx_clk flops     542.53  542.53   3000   1211.7
Scan, hclk tree       scan_in, scan_out at hclk flops        750     3000     3000   1675.0
====================  =====================================  ======  =======  =====  ============

In capture the AHB-Lite ports are timed on scan_clk, which the hclk tree
carries. The scan ports are timed against the tree of the first flop
(scan_in) or the last flop (scan_out) of their chain, as Bayamo-DPD scan
chains, section 5, gives. The ports that are not timed against a clock
are given in the following table.

=============================  ============================================================
Ports                          Constraint
=============================  ============================================================
tx_rst_n                       At most 904.22 ps from the port to its synchronizers, no
                               hold check
orx_rst_n                      At most 1808.44 ps, no hold check
hresetn                        At most 2500 ps, no hold check
test_occ_en[0], [1]            At most 904.22 ps and 1808.44 ps, no hold check
test_mode, scan_en             Held by case analysis in each mode, not timed. They change
                               only in the order of Bayamo-DPD clock controllers, section 4
=============================  ============================================================

The SoC times the block's ports with the block's timing views and mode
constraints, listed in Bayamo-DPD hand-off views.

3 Resets
========

3.1 Reset ports
---------------

Each domain has its own active-low reset port, which may be asserted at
any time and released asynchronously. The ports are given in the
following table.

=========  ========  ==============================  ==================================
Port       Domain    Also seen by                    Release
=========  ========  ==============================  ==================================
tx_rst_n   tx_clk    the engine on orx_clk, as a     Synchronous reset inactive at the
                     flag                            fourth tx_clk edge after the port
                                                     is seen high
orx_rst_n  orx_clk   the register block on hclk, as  Fourth orx_clk edge
                     a flag
hresetn    hclk      none                            Fourth hclk edge
=========  ========  ==============================  ==================================

Each port clears a two-flop synchronizer asynchronously, and two further
flops carry its output to every synchronous reset of the domain, so a
reset acts on the logic only while the domain's clock runs. The SoC keeps
each clock running in func mode while its reset is asserted and released.
A foreign domain sees the reset through its flag synchronizer however
short the pulse.

3.2 Order
---------

No reset order is needed. At power-up the SoC asserts all three resets,
starts the clocks and releases the resets in any order. Each fast domain
then loads its shadow registers from hclk by itself and reports ready in
STATUS.TX_READY and STATUS.ORX_READY.

3.3 A reset of one domain alone
-------------------------------

A reset of one domain alone has the outcome that the specification states
in section 5.3. The outcome and what software does next are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Reset
     - Outcome
     - Software
   * - tx_rst_n
     - Pipeline, trap and thermal states cleared. Active bank 0 and
       tables-valid cleared, so samples pass with g = 1.0. Shadows
       reloaded. A command that the engine takes while it sees the reset,
       or that is running when it starts to see it, ends ABORTED, however
       short the reset. In the update step the samples already launched
       finish first, so no bin is left partly updated. A command taken
       later waits for TX_READY and completes (specification, section
       5.3).
     - Wait for TX_READY, clear ABORTED and issue a publish (COMMAND = 2)
       to make the tables valid again. Repeat an aborted adapt command.
   * - orx_rst_n
     - Engine, captures and window cleared. Active bank and tables kept,
       so the outputs do not change. A command in progress ends ABORTED,
       and a window access in progress answers ERROR.
     - Wait for ORX_READY and clear ABORTED. An adapt aborted in its
       update step can leave the bins of the samples in flight partly
       updated, so reload both master copies through the window before
       the next publish, then repeat the command.
   * - hresetn
     - Registers return to their reset values, so DPD_EN is 0 and the
       shadows reload reset values. A command in progress runs to its
       end, and BUSY stays set until the engine is idle. That command's
       completion is not reported in DONE. Tables and master copies are
       kept.
     - Wait for BUSY and APPLYING to clear, write the configuration,
       APPLY, then set CTRL.DPD_EN and APPLY again. No publish is needed.
       Read back the master copies if the command that ran through
       matters.

4 Power
=======

4.1 IR drop share
-----------------

The static drop at SS (0.63 V) is held to 2% at the top and 1% inside
``dpd_branch``, 3% (18.9 mV) together, from the feed points of section 4.2
to every cell. The SoC's own drop up to the feed points is outside that
share. The analysis takes the feed points as ideal sources and draws each
branch as one load at its centre, so the drop inside a branch comes from
the branch's own run and adds to the top's. The results are given in the
following table. They follow the power of the memories, which rests on
their typical-only views, so every figure is an estimate.

==========  =====  ================  ================  ===============================  =========
Level       Limit  VDD               VSS               Worst point                      Run
==========  =====  ================  ================  ===============================  =========
bayamo_dpd  2%     1.57%, 9.88 mV    1.45%, 9.12 mV    at u_branch_main, (136.8, 78.4)  TF5
dpd_branch  1%     0.91%, 5.76 mV    0.83%, 5.25 mV    at its gain table, (8.3, 28.3)   F6
Together    3%     2.48%, 15.64 mV   2.28%, 14.37 mV   sum of the two worst points      TF5 + F6
==========  =====  ================  ================  ===============================  =========

The drop was analysed for the workload power of run TF5, 77.5 mW at SS,
which is an estimate. The macros take 72.2 mW of it, the two branches with
22.1 mW each (run F6) and the top's five memories with the rest. Inside a
branch its four tables take 17.2 mW of the 22.1 mW.

4.2 Feed points
---------------

The block's supply pins are M7 straps over the whole height of the die,
0.544 um wide, VSS and VDD alternating, each net at a pitch of 2.7 um. The
SoC feeds them from M8 rows that pair VDD with VSS, at a pitch of 20 um
from 10 um above the block's lower edge, with a via at every M7 strap of
either net that a pair crosses. The sign-off configuration lists those
crossings as the sources of the drop analysis, and ``make signoff`` fails
when they no longer match the final layout. The feed points of run TF5
are given in the following table.

=======  =============  ============================  ============================
Rows     y (um)         VDD straps, x centres (um)    VSS straps, x centres (um)
=======  =============  ============================  ============================
1 to 5   10, 30, 50,    68 a row, 3.358 to 184.258    69 a row, 2.270 to 185.870
         70, 90
Total                   340                           345
=======  =============  ============================  ============================

An SoC grid that feeds the block at other points, or fewer, voids the
drop analysis of section 4.1.

5 Layout
========

5.1 Pins
--------

The signal pins of run TF5 lie on the edges as given in the following
table. Spans are in um from the block's lower left corner.

======  =====  ==============================================  ===================
Edge    Layer  Ports                                           Span
======  =====  ==============================================  ===================
West    M4,    tx_clk, tx_rst_n, s_axis_tx_tvalid,             y 52.96 to 69.28
        M6     s_axis_tx_tdata
East    M4,    m_axis_main_tvalid, m_axis_main_tdata           y 58.19 to 100.38
        M6
East    M4,    m_axis_peak_tvalid, m_axis_peak_tdata           y 3.61 to 45.78
        M6
North   M5     hclk, hresetn, AHB-Lite ports, irq              x 71.58 to 86.36
North   M5     scan_clk, test_mode, scan_en, test_occ_en,      x 0.73 to 86.27
               scan_in, scan_out
South   M5     orx_clk, orx_rst_n, s_axis_orx_tvalid,          x 7.07 to 80.99
               s_axis_orx_tdata
======  =====  ==============================================  ===================

The main branch drives its outputs on the upper half of the east edge and
the peaking branch, mirrored, on the lower half. tx_clk enters near the
middle of the west edge, orx_clk and scan_clk at x = 80.99 um on the south
and north edges.

5.2 Layers, keep-outs and routing over the block
------------------------------------------------

The top routes signals on M2 to M7 with its rails on M1 and M2 and straps
on M5, M6 and M7. Each branch routes on M1 to M6 and has its supply pins
on M6, where the top's M7 joins it. Signals take about 1% of M7 (5,107 um
of wire in run TF5). The block's abstract blocks M1 to M7 over its whole
outline, so the SoC places no cell and routes no wire on those layers
inside it.

M8 and M9 belong to the SoC. Over the block, M8 carries the SoC's supply
rows of section 4.2, and the SoC may route its own signals on M8 between
those rows and on M9. No keep-out outside the outline was analysed. The
block was checked for DRC and LVS as a die of its own, and no analysis
covers SoC wires over it or SoC cells beside it.

5.3 Spare cells
---------------

From release 1.2 both levels hold spare clusters for a fix in metal
only: 46 at the top and 20 in each branch, each of 17 kinds (inverters,
buffers, HB delay cells, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2,
XNOR2, AO22, a scan flip-flop SDFHx1 and a TIELO and TIEHI). The spare
lists (``bayamo_dpd_spares.txt`` and ``dpd_branch_spares.txt`` in the
hand-off) give each cell's
kind, place and tied pins. Every spare input is tied low by its
cluster's TIELO and every output is open. The spare flip-flops have their
clock pins tied, so they are unclocked: the SoC's timing reports them as
unclocked registers, which is expected for the cells on the lists and
for no other. Their leakage is counted in the block's power figures.

6 Test
======

The chip's test controller drives test_mode, scan_en, test_occ_en and
scan_clk and must keep the mode-change order and timing of Bayamo-DPD
clock controllers, section 4. The chains, their description files and the
shift and capture values are given in Bayamo-DPD scan chains.

Shift and capture overwrite the block's registers, and the memories'
clock pins sit on the trees, so a test can also write the memories. After
a test the SoC asserts all three resets, and software runs the start-up
sequence of section 7.1 again, master copies included.

7 Software sequence
===================

7.1 Start-up
------------

Software brings the block into service in the following order:

1. Release the three resets and wait until STATUS.TX_READY and
   STATUS.ORX_READY are set and STATUS.APPLYING is clear. APPLYING reads
   1 from reset until the first automatic shadow reload completes.
2. Write the configuration registers, then APPLY, and wait until
   STATUS.APPLYING is clear.
3. Load both master copies through the window. They are not reset.
4. Write COMMAND = 2 (publish) and wait until STATUS.BUSY is clear. DONE
   is then set, and the tables are valid.
5. Set CTRL.DPD_EN, write APPLY and wait until STATUS.APPLYING is clear.

7.2 Adaptation
--------------

Adaptation runs on demand. Software runs each adapt command in the
following steps:

1. Write 1 to STATUS.DONE, STATUS.ABORTED and STATUS.TIMEOUT (bits 1, 2
   and 12). All three are sticky and keep irq high while CTRL.IRQ_EN is
   set.
2. Write COMMAND = 1. The write answers ERROR and is dropped while BUSY or
   APPLYING is set or a fast domain is not ready.
3. Wait for irq, or poll until STATUS.BUSY is clear.
4. Read DONE, ABORTED or TIMEOUT, and LAG.

Each adapt command captures, aligns, updates and publishes, and ends with
DONE. It ends with ABORTED if a tx_clk or orx_clk reset occurred during
it, and with TIMEOUT if the observation stream stopped for 1,024 orx_clk
cycles during its capture. A time-out changes no master word, table word
or bank, so software checks the observation link and repeats the command.
The testbench's workload run measured at most 3,388 orx_clk cycles from
the COMMAND write to the STATUS read that shows DONE, against the 4,096
of the specification, in sign-off runs TF5 (release 1.0) and TE1
(release 1.1). A configuration written during a command takes effect
through APPLY only when the command ends. Software tells release 1.1's
register map by ID, which reads 0x42440002 there and 0x42440001 in
release 1.0.

7.3 After a reset of one domain
-------------------------------

Software recovers as section 3.3 gives for each reset. The window answers
ERROR while BUSY is set or orx_clk logic is not ready, so no window access
is made until ORX_READY is set and BUSY is clear.

8 Hand-off views
================

The block is delivered as GDS with the branches merged in, the scan
netlists of the top and of ``dpd_branch``, the constraints of each mode, a
LEF abstract with Liberty timing models at SS, TT and FF, and the chain
description files. Their contents and checks are given in Bayamo-DPD
hand-off views. The timing of the memories in those views rests on the
kit's typical-only macro views, so figures that include them are
estimates.

The Liberty views carry the block's on-chip variation, the constraints'
5% on cells and nets and 10% on the memories, in every arc, so the SoC
reads them as they are and leaves them out of its own cell derate. Against
flat timing of the same ports on the layout of runs TE1 and F7, every
boundary arc of the top's views is pessimistic by 0.1 to 6.6 ps at SS, TT
and FF (views of release 1.2), and the check fails at 10 ps or at any
optimistic arc. The views
leave out the exceptions that name -through or -to points. A flat
analysis from the hand-off netlists and SPEF gives sign-off's slack
exactly (Bayamo-DPD hand-off views, sections 3 and 4).

The M7 straps, one VDD and one VSS strap of 0.544 um in every 2.7 um,
cover about 40% of M7 over the block, and the block's own signals and
other M7 metal about 1% more; the abstract blocks M7 wholly. The SoC feeds the straps from its
M8 rows at the feed points of section 4.2.

9 Metal-only changes
====================

9.1 Spare cells
---------------

A metal-only change connects the spare cells of section 5.3 and leaves
every base layer of the block as it was, so the SoC's base masks stay and
only metal and via masks change. The pins, the outline and the LEF
abstract do not change. The top holds 46 clusters and each branch 20,
with 920 and 400 cells, and each cluster holds the cells given in the
following table, all of them RVT.

=========  =====================  =====  =========  =====================  =====
Kind       Cell                   Count  Kind       Cell                   Count
=========  =====================  =====  =========  =====================  =====
INV        INVx1_ASAP7_75t_R      2      OAI21      OAI21x1_ASAP7_75t_R    1
BUF        BUFx2_ASAP7_75t_R      1      AOI22      AOI22x1_ASAP7_75t_R    1
BUF4       BUFx4_ASAP7_75t_R      1      OAI22      OAI22x1_ASAP7_75t_R    1
DLY1       HB1xp67_ASAP7_75t_R    1      XOR2       XOR2x1_ASAP7_75t_R     1
DLY4       HB4xp67_ASAP7_75t_R    1      XNOR2      XNOR2x1_ASAP7_75t_R    1
NAND2      NAND2x1_ASAP7_75t_R    2      AO22       AO22x1_ASAP7_75t_R     1
NOR2       NOR2x1_ASAP7_75t_R     2      DFF        SDFHx1_ASAP7_75t_R     1
AOI21      AOI21x1_ASAP7_75t_R    1      TIELO,     TIELOx1_ASAP7_75t_R,   1, 1
                                         TIEHI      TIEHIx1_ASAP7_75t_R
=========  =====================  =====  =========  =====================  =====

An unused spare flip-flop is unclocked and on no scan chain: its CLK, D,
SE and SI pins sit on its cluster's tie net (``spare_cNNN_lo``). A test
flow that counts the scan flops of the netlist takes the spares from the
spare lists and leaves them out.

In the 1228.8 MHz grade the top holds 45 clusters and each branch 19,
with 900 and 380 cells of the same kinds, placed with the logic and fixed
there.

9.2 How a change is made
------------------------

A change starts from its RTL, which synthesis maps onto the spare cells'
masters alone. The changed endpoints are found against the layout's own
netlist, and the patch is proved equal to the new netlist by the
equivalence checker before it is laid out. An endpoint takes a copy of
its new logic, or keeps its old net and takes one correcting gate where
that needs fewer spares. Each gate then takes the nearest free spare of
its kind, at most 40 um from the centre of the pins that it connects to.
Only the nets that touch the used spares are routed again, each on the
layers of section 9.4, with every other net held where it is, and the
touched paths are timed in every mode at SS and FF at the speed grade's
periods. Hold and slew repairs take spare delay cells and buffers. A
change stops where no spare of a kind is left near its logic.

A used spare flip-flop joins the leaf clock net of the nearest flop of
its clock that lies on a chain, never a clock controller's own flop. It
takes that flop's scan enable and follows it in its chain, so one chain
grows by one flop. Its clock insertion is held to the 350 ps cap in every
mode. The change writes a new chain description file and a new spare
list, from which the used spares are gone, and both go to the SoC with
the change's GDS.

9.3 Identification register
---------------------------

The ID register has no flops of its own. Synthesis folds its constant
into the read logic of hrdata, so a bit that reads 1 is the decode of an
ID read gated into that bit's read path. A revision change flips bits of
that constant, and each flipped bit costs one spare (an XOR2 or XNOR2 on
the bit's old read net, with the decode of an ID read that a standing
gate already gives). Revision 3 of the trial flips bit 0 and took one
XOR2 (Bayamo-DPD metal-only ECO trial record), and one XNOR2 on the
1228.8 MHz grade, whose standing decode of an ID read is inverted.

9.4 Masks
---------

Every net that a change touches is routed again from its pins, so its
old wires come off every layer that they used and its new wires go onto
every layer that it uses now. The masks that change are those from M1,
where the pins are entered, up to the highest layer that a touched net
used before or after the change, with the vias between them. Every mask
above that layer stays, and so do the wires of every net that the change
does not touch. A touched net may be routed again on the layers up to the
highest that it used before, and a net of the change's own keeps to M1 to
M3. Keeping every net to M1 to M3 would spare no mask, because the old
wires of a touched net leave the upper layers in either case. On the
1228.8 MHz grade it also moved the nets that had run as high as M7 onto
M2 and M3, where the route took one round more and 150 vias more. The
masks that the trials changed are given in the following table.

=====  ==========  ===================  ================  ==================
Trial  Grade       Touched nets routed  Highest layer     Masks changed
                                        touched (before)
=====  ==========  ===================  ================  ==================
ET1    base        on M1 to M3          M5                M1 to M5, V1 to V4
ET2    1228.8 MHz  on M1 to M3          M7                M1 to M7, V1 to V6
ET3    1228.8 MHz  on their own layers  M7                M1 to M7, V1 to V6
=====  ==========  ===================  ================  ==================

A fix can therefore change any metal and via mask up to M7 (Bayamo-DPD
metal-only ECO trial record, 1228.8 MHz grade). No range passes M7, the
top's highest signal layer, so V7 and the SoC's M8 and M9 stay.

10 The 1228.8 MHz grade
=======================

10.1 What differs
-----------------

The 1228.8 MHz grade is the same block, built from the same RTL with the
same modules, ports and registers, and laid out again for a faster
tx_clk. It is delivered as a hand-off of its own (Bayamo-DPD hand-off
views, section 7) and takes the base grade's slot in the SoC. Its
differences from the base grade are given in the following table. The
base grade's figures are those of release 1.2 (runs TE2 and F8).

=============================  ======================  ======================
Item                           Base grade              1228.8 MHz grade
=============================  ======================  ======================
tx_clk                         1105.92 MHz, 904.22 ps  1228.8 MHz, 813.80 ps
orx_clk                        552.96 MHz, 1808.44 ps  614.4 MHz, 1627.60 ps
Setup uncertainty, tx_clk      27.13 ps                24.42 ps
Setup uncertainty, orx_clk     54.26 ps                48.83 ps
SLVT cells, top                none                    9.8% of 31,503
SLVT cells, dpd_branch         none                    15.4% of 14,691
Power at SS, workload          77.5 mW                 87.3 mW
Power of one dpd_branch        22.1 mW                 25.0 mW
Leakage of the top level       0.73 mW                 0.96 mW
Static drop, top (VDD, VSS)    1.57%, 1.45%            1.78%, 1.64%
Static drop, branch            0.91%, 0.83%            1.02%, 0.93%
Static drop together           2.48%, 2.28%            2.80%, 2.57%
Worst setup slack, top         40.6 ps                 95.1 ps
Worst setup slack, branch      30.0 ps                 18.1 ps
=============================  ======================  ======================

hclk (400 MHz) and scan_clk (100 MHz), the hold uncertainty of 8 ps, the
5% and 10% derates and the test modes are those of the base grade. The
setup uncertainty stays at 3% of each period. The memories' power is
taken to scale with their access rate, from 4 and 2 mW to 4.45 and
2.23 mW a macro, so the power and drop figures rest on that estimate as
well as on the memories' typical-only views.

The grade's sign-off configurations split the 3% drop as 1.9% at the
top and 1.1% inside ``dpd_branch``, in place of 2% and 1%, because the
grade's power is about a ninth higher. Both levels keep to their limits,
and together the drop stays within 3% (18.9 mV) on each rail, with
17.6 mV on VDD and 16.2 mV on VSS.

10.2 Slot, outline and pins
---------------------------

The grade's floorplans take the die and the pin places from the base
grade's routed layouts, and its power grid is the base grade's, so the
block keeps the outline of 187.11 by 103.95 um, its 298 signal pins and
its VDD and VSS pins. The hand-off compares both levels' LEF abstracts
with the base grade's, pin by pin, and finds the same macro size, and
for every pin the same direction, use, layers and shapes to 1 nm. The supply straps
and the feed points of section 4.2 are the same, 340 VDD and 345 VSS
points, and the drop of section 10.1 was analysed from them. An SoC
floorplan made for the base grade therefore takes the grade unchanged.

Only the obstructions differ. The grade's abstracts also block the
SLVT implant layers, which the base grade does not use, and the SoC
places no cell inside the outline in either grade. Metal other than
the straps takes 1.2% of M7 over the block, against 0.9% in release 1.2,
and the abstract blocks M7 wholly in both.

10.3 Clocks and port budgets
----------------------------

The mean arrival of each tree clock at the block's port registers, from
which the port budgets count, is given in the following table in ps,
as the grade's sign-off measured it.

=============  =================  ======  ======  ===========  ===========
Tree clock     Modes              SS      FF      SS, base     FF, base
=============  =================  ======  ======  ===========  ===========
tx_clk_occ     func, capture      267.5   151.0   283.6        160.9
orx_clk_occ    func, capture      254.5   140.4   263.6        148.1
hclk_root      func               168.7   96.1    176.1        98.6
scan_clk_tx    shift              222.3   130.7   241.1        142.5
scan_clk_orx   shift              221.9   126.6   228.1        133.6
scan_clk_hclk  shift, capture     138.8   84.0    147.3        87.3
=============  =================  ======  ======  ===========  ===========

The grade's tx_clk tree is 16.1 ps shorter at SS, so an SoC that
balances the block to the 350 ps of section 1.3 adds 82.5 ps of its
own tree ahead of the tx_clk pin, against 66.4 ps for release 1.2's
layout. The project's own clock measurement gives an insertion of at
most 317.3 ps at SS (tx_clk tree, func and capture) against the 350 ps
cap, 33.7 ps of skew and the port registers within 15.6 ps of their
mean arrival (``make GRADE=1229 measure-top``). Sign-off measured 7.9 ps
of port skew.

The budgets that are a share of a period follow the grade, and the
others are the base grade's, because they come from the neighbours'
clock insertion and the SoC's wiring. The budgets that change are given
in the following table, as the SoC's share in ps in func and capture.
The block's share is the period less the SoC's share and the setup
uncertainty.

====================  =====================================  ======  ============
Interface             Ports                                  SoC     Block, func
====================  =====================================  ======  ============
Sample input          s_axis_tx_tvalid, s_axis_tx_tdata      405     384.4
Branch outputs        m_axis_main_*, m_axis_peak_*           360     429.4
Observation input     s_axis_orx_tvalid, s_axis_orx_tdata    900     678.8
Scan, tx_clk tree     scan_in, scan_out at tx_clk flops      244.14  545.2
Scan, orx_clk tree    scan_in, scan_out at orx_clk flops     488.28  1090.5
====================  =====================================  ======  ============

tx_rst_n and test_occ_en[0] are bounded by 813.80 ps, and orx_rst_n and
test_occ_en[1] by 1627.60 ps. The AHB-Lite and hclk scan budgets and
every shift budget are those of section 2.

10.4 Status and sources
-----------------------

The figures of this section come from the grade's sign-off runs QF2
(``dpd_branch_1229``) and QT3 (``bayamo_dpd_1229``), made from commit
d878f34 on the layouts whose final DEFs have the SHA-256 digests
f820dc16... (top) and d5004973... (``dpd_branch``), and from the
project's own checks on those layouts. The SLVT shares were counted from
the final DEFs by the project's threshold count, physical cells aside,
against a limit of 28%. Both levels end on SIGNOFF PASS. At release
1.3 the top ended on SIGNOFF OPEN, because the testbench's tx_clk reset
check expected three samples dropped at the bench's 808 ps tx_clk that
the block passes as the specification allows (section 3.3). Release
1.3.1 corrects that check, and runs QF3 and QT4, made from commit 2a23857
on the same layouts, sign off both levels of the grade, the top with
every bench run, coverage, mutants and the netlist runs at 808 ps. The
grade is signed off at both levels.

The grade's hand-off passes its constraint, abstract, pin and view
checks: its resolved constraints give sign-off's slack, and its Liberty
views lie at or above flat timing within 10 ps at SS, TT and FF, with the
grade's own guards (Bayamo-DPD hand-off views, section 7.2).

11 Release 1.4
==============

11.1 Power for the SoC's budget
-------------------------------

Release 1.4 drops into release 1.3.1's slot with the same die, outline,
pins and port budgets. Its power at the testbench's workload, at SS with
each memory's fixed figure, is given in the following table from
sign-off's power runs. The workload captures, updates and publishes far
more often than a radio adapts, so the gated memories are open more
often than in the field (release 1.4 power record).

================  =========  ==========  =======
Grade             Branch mW  Block mW    Run
================  =========  ==========  =======
1105.92 MHz       18.867     58.004      F12, TE8
1228.8 MHz        21.435     65.426      QF5, QT6
================  =========  ==========  =======

11.2 Clock gates and test
-------------------------

The block's clock gates (Bayamo-DPD specification, section 4.5) take
scan_en as their test enable. The chip's test controller must therefore
hold scan_en high for the whole of a shift, as before, and every register
and memory is then clocked at each shift edge. In at-speed capture the
functional enables decide which memories and gated banks see the
capture pulses.

11.3 Insertion and timing views
-------------------------------

The layouts of release 1.4 are new, so the clock latencies of sections
1.2 and 10.3 are release 1.3.1's. Release 1.4's are given in the
following table from the project's clock measurement of runs TE8 (base
grade) and QT6 (1228.8 MHz), in ps for the rising edge with the 5%
derate: the insertion is the latest sink, memory clock pins included,
the skew and the mean are those of the sinks' midpoints of early and
late, the mean that of the top's own registers, and the spread is the
port registers' largest distance from it. Capture repeats func on the
tx_clk and orx_clk trees and shift on the hclk tree.

=====  ======  =============  =========  ====  =====  ======  =========  ====  =====  ======
Mode   Corner  Tree clock     Insertion  Skew  Mean   Spread  Insertion  Skew  Mean   Spread
                              TE8                             QT6
=====  ======  =============  =========  ====  =====  ======  =========  ====  =====  ======
func   SS      tx_clk_occ     329.5      33.5  283.6  10.1    322.5      48.3  273.3  21.1
func   SS      orx_clk_occ    326.6      30.0  284.7  15.7    309.9      41.9  280.0  17.0
func   SS      hclk_root      197.4      4.0   179.9  1.7     191.0      3.6   174.4  1.9
func   FF      tx_clk_occ     184.4      19.2  161.6  8.1     176.6      24.2  154.6  13.4
func   FF      orx_clk_occ    177.4      24.8  159.2  19.2    175.5      28.8  157.0  19.2
func   FF      hclk_root      111.0      3.6   101.1  1.7     107.9      3.5   98.4   1.6
shift  SS      scan_clk_tx    287.0      33.5  244.0  10.1    273.7      48.3  227.0  21.1
shift  SS      scan_clk_orx   290.6      30.0  251.3  15.7    276.2      41.9  248.1  17.0
shift  SS      scan_clk_hclk  165.4      4.0   150.6  1.7     158.7      3.6   144.3  1.9
shift  FF      scan_clk_tx    166.5      19.2  144.6  8.1     154.8      24.2  133.9  13.4
shift  FF      scan_clk_orx   163.2      24.8  145.7  19.2    161.3      28.8  143.5  19.2
shift  FF      scan_clk_hclk  98.5       3.6   89.5   1.7     94.6       3.5   86.1   1.6
=====  ======  =============  =========  ====  =====  ======  =========  ====  =====  ======

At SS the base grade's tx_clk mean of 283.6 ps leaves 66.4 ps of SoC
tree ahead of the tx_clk pin to reach the 350 ps balance point (section
1.3), and the grade's 273.3 ps leaves 76.7 ps. Every insertion on the
tx_clk and orx_clk trees lies under 350 ps in every mode at both
corners. The timing views of both grades are written again from the
new layouts, one corner a session, and the hand-off checks them against
flat timing (Bayamo-DPD hand-off views, section 8). The base top of
run TE8 is laid out on the branch's views with the guards that the
hand-off check asked for, and each branch's orx_clk pin waits one RVT
BUFx2 (README, section 11.2).