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
The block is built in two speed grades from the same RTL, with the same
modules, ports, registers, outline and pins. The base grade runs tx_clk
at 1105.92 MHz and the 1228.8 MHz grade at 1228.8 MHz, and either grade
takes the same slot in the SoC.

These notes give what the SoC and its software must provide and what they
receive. Ports and registers are specified in the Bayamo-DPD interface
document, the function in the Bayamo-DPD trap and thermal compensator
specification (cited below as the specification), and the delivered
files in Bayamo-DPD hand-off views.

The notes describe release 1.7 (commit 9461335, tag v1.7), which
repairs the register block's answers after an hclk reset and lays out
the three tops again from it, on release 1.6's branches. Its layouts
are those of the runs given in the following table, each of which ends on
SIGNOFF PASS with its power goal. The figures below were read from the
runs of record in the project's folder. ``make signoff
SIGNOFF_ARGS=--record`` at commit 7f83d21 signed off all five levels and
ran every own check, and ``make handoff-base``, ``make -j3 handoff-1229``
(at commit 00c170f) and ``make -j3 handoff-b`` wrote and checked the
views (Bayamo-DPD register block repair record, sections 3 to 5). That
sign-off gave the branches' figures as release 1.6's clean clone did
(Bayamo-DPD release 1.6 record, section 8). The release runs of
release 1.7 in a clean clone gave every sign-off figure of the five
runs again, with the same final DEF and GDS files (Bayamo-DPD release
1.7 record, section 2).

================  ==========  ====  ======================  ========  =======
Level             Grade       Run   Sign-off                Setup ps  Hold ps
================  ==========  ====  ======================  ========  =======
dpd_branch        base        F13   SIGNOFF PASS, 28 items  +33.9     +7.5
bayamo_dpd        base        TE11  SIGNOFF PASS, 29 items  +78.1     +12.2
dpd_branch_1229   1228.8 MHz  QF8   SIGNOFF PASS, 28 items  +21.9     +9.9
bayamo_dpd_1229   1228.8 MHz  QT10  SIGNOFF PASS, 29 items  +35.8     +12.4
bayamo_dpd_b      base        OB7   SIGNOFF PASS, 29 items  +95.6     +12.4
================  ==========  ====  ======================  ========  =======

The slacks are sign-off's worst over func, shift and capture at SS, TT
and FF.

Outline B is a derivative top level named ``bayamo_dpd_b`` for the SoC's
second floorplan, whose slot is 1.2:1 (section 10). Sections 1 to 9
describe the block in outline A.

Every figure names its run, or the project's own check (``make TARGET``)
on those layouts. The memories of the block (fakeram and fakeregfile
macros) have a typical Liberty view only, so every figure that rests on
them is an estimate. Figures of earlier releases are kept in the
Bayamo-DPD release notes.

1 Clocks
========

1.1 Clock ports
---------------

The clock ports are given in the following table. The three functional
clocks are asynchronous to one another, and hclk and scan_clk are the same
in both grades. The constraints of both grades take 3% of each period as
setup uncertainty (300 ps on scan_clk), 8 ps as hold uncertainty, and the
same derates.

==========  ============  ============  ======  ===========================
Port        Base grade    1228.8 MHz    Edge    Source
==========  ============  ============  ======  ===========================
tx_clk      1105.92 MHz   1228.8 MHz    west    SoC clock generator, shared
                                                with the neighbours
orx_clk     552.96 MHz    614.4 MHz     south   Observation link
hclk        400 MHz       400 MHz       north   Fabric
scan_clk    100 MHz       100 MHz       north   Chip test controller
==========  ============  ============  ======  ===========================

Each functional clock port feeds one clock controller at the root of its
tree, which selects the tree clock of each mode (Bayamo-DPD clock
controllers, section 2). The clock that each tree carries in each mode is
given in the following table, with the names of the constraints.

========  =============  =============  =============
Tree      func           shift          capture
========  =============  =============  =============
tx_clk    tx_clk_occ     scan_clk_tx    tx_clk_occ
orx_clk   orx_clk_occ    scan_clk_orx   orx_clk_occ
hclk      hclk_root      scan_clk_hclk  scan_clk_hclk
========  =============  =============  =============

In func the SoC holds test_mode, scan_en and scan_clk low. The
controllers ignore test_occ_en in func, so it may be tied to 00 there.

1.2 Latency at the clock pins
-----------------------------

The latency from each clock port to the sinks of its tree is given in the
following table for runs TE11 and QT10, from the project's clock
measurement (``make measure-top`` and ``make GRADE=1229 measure-top``), in
ps for the rising edge with the 5% derate of the constraints. The
insertion is the latest sink with the late derate, branch flops and
memory clock pins included. Skew and mean take each sink's midpoint of
early and late arrival. The mean is that of the top's own registers, and
the spread is the largest distance of a port register from that mean.
Capture repeats func on the tx_clk and orx_clk trees and shift on the
hclk tree. Which sink sets each insertion, a flop or a memory clock pin,
is not measured for these runs, so every insertion on the tx_clk and
orx_clk trees is taken as an estimate.

=====  ======  =============  =========  ====  =====  ======  =========  ====  =====  ======
Mode   Corner  Tree clock     Insertion  Skew  Mean   Spread  Insertion  Skew  Mean   Spread
                              TE11                            QT10
=====  ======  =============  =========  ====  =====  ======  =========  ====  =====  ======
func   SS      tx_clk_occ     322.1      36.7  277.7  9.6     301.4      35.7  274.3  16.9
func   SS      orx_clk_occ    315.3      35.4  270.4  20.0    282.4      31.5  254.3  17.2
func   SS      hclk_root      197.2      3.9   179.5  1.9     189.4      6.2   171.1  3.3
func   FF      tx_clk_occ     178.1      19.7  157.4  6.1     171.4      21.1  154.2  10.3
func   FF      orx_clk_occ    166.6      17.5  150.0  12.9    155.8      21.4  140.7  9.9
func   FF      hclk_root      110.7      3.7   100.7  2.0     107.9      6.4   97.0   3.7
shift  SS      scan_clk_tx    273.2      36.7  232.0  9.6     250.0      35.8  225.6  16.9
shift  SS      scan_clk_orx   278.9      35.4  236.6  20.0    243.4      31.5  217.3  17.2
shift  SS      scan_clk_hclk  165.4      3.9   150.5  1.8     155.3      6.2   139.3  3.3
shift  FF      scan_clk_tx    157.1      19.7  137.4  6.1     148.3      21.2  132.3  10.3
shift  FF      scan_clk_orx   152.1      17.5  136.2  12.9    139.0      21.4  124.7  9.9
shift  FF      scan_clk_hclk  98.2       3.7   89.2   2.0     93.9       6.4   84.1   3.7
=====  ======  =============  =========  ====  =====  ======  =========  ====  =====  ======

The project's clock measurement covers SS and FF only. Sign-off's mean
arrivals at the port registers, TT included, are given in section 2.2.

Each functional clock port also clocks its controller's own registers,
ahead of the tree. At SS in run TE11 they see tx_clk at 263.3 to
300.1 ps, orx_clk at 259.0 to 294.6 ps and hclk at 169.0 to 193.2 ps
after the port, early to late. In run QT10 the figures are 252.5 to
287.2 ps, 240.4 to 274.1 ps and 163.1 to 185.1 ps.

In shift the trees carry scan_clk, which enters on the north edge. In
both runs TE11 and QT10 the scan_clk port buffer is one
``BUFx16f_ASAP7_75t_L`` that drives the three controllers' clock muxes
alone.

1.3 Balance point
-----------------

tx_clk is shared with the crest-factor reducer and the interpolators, and
the SoC balances all three to an insertion delay of 350 ps. The block
keeps its own insertion on the tx_clk and orx_clk trees under 350 ps to
every flop and memory clock pin in every mode (func, shift and capture) at
SS and FF. The project's clock measurement applies that cap to both trees
whichever clock they carry, and it passes on runs TE11 and QT10. The
largest insertions at SS are given in the following table, in ps.

========  =============  =================  =========  =========
Tree      Tree clock     Modes              TE11       QT10
========  =============  =================  =========  =========
tx_clk    tx_clk_occ     func, capture      322.1      301.4
tx_clk    scan_clk_tx    shift              273.2      250.0
orx_clk   orx_clk_occ    func, capture      315.3      282.4
orx_clk   scan_clk_orx   shift              278.9      243.4
========  =============  =================  =========  =========

The controllers' own registers, clocked from the port ahead of the tree,
see tx_clk and orx_clk at up to 300.1 ps (TE11) and 287.2 ps (QT10) and
lie under the cap as well.

The SoC balances on the block's mean arrival at its port registers, from
which the port budgets count (section 2.2). At SS in func that point lies
280.4 ps after the tx_clk pin in run TE11 and 276.2 ps after it in run
QT10, so the SoC adds 69.6 ps and 73.8 ps of its own tree ahead of the
tx_clk pin to reach 350 ps. The mean over all of the top's registers in
section 1.2 (277.7 and 274.3 ps) would give 72.3 and 75.7 ps. The port
registers lie within 20.0 ps (TE11) and 17.2 ps (QT10) of the registers'
mean in every mode at SS and FF, and sign-off measured at most 6.6 ps
(TE11) and 5.7 ps (QT10) of port skew.

2 Ports and port budgets
========================

2.1 Budgets by interface
------------------------

The constraints give each port an external delay, counted from the mean
arrival of its tree clock at the block's port registers. Every minimum
delay is 0, so the block's outputs change no earlier than the clock edge
at its port registers, and its inputs may change right at that edge. The
constraints take every input as driven by a ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 10 fF. The base grade's budgets by interface
are given in the following table, as the SoC's share in ps. The block's
share in func is the period less the SoC's share and the setup
uncertainty (3% of the period).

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
chains, section 5.3, gives.

At the 1228.8 MHz grade the scan budgets on the tx_clk and orx_clk
trees, which are 30% of the period, follow the grade. The stream budgets
stay those of the base grade, because they come from the neighbours'
clock insertion and the SoC's wiring, so the block's share shrinks with
the period. The budgets that
change are given in the following table, as the SoC's share in ps in func
and capture with the block's share in func. The AHB-Lite and hclk scan
budgets and every shift budget are those of the base grade.

====================  =====================================  ======  ============
Interface             Ports                                  SoC     Block, func
====================  =====================================  ======  ============
Sample input          s_axis_tx_tvalid, s_axis_tx_tdata      405     384.4
Branch outputs        m_axis_main_*, m_axis_peak_*           360     429.4
Observation input     s_axis_orx_tvalid, s_axis_orx_tdata    900     678.8
Scan, tx_clk tree     scan_in, scan_out at tx_clk flops      244.14  545.2
Scan, orx_clk tree    scan_in, scan_out at orx_clk flops     488.28  1090.5
====================  =====================================  ======  ============

2.2 Reference of the budgets
----------------------------

The committed constraints take the reference register of each budget from
sign-off's mean arrival at the port registers of the tree clock. That
arrival is given in the following table for runs TE11 and QT10, in ps from
the clock port, as sign-off measured it. The hand-off constraints hold
these latencies as numbers, one file for each mode and corner (section 8).
Capture takes the func figures on the tx_clk and orx_clk trees and the
shift figures on the hclk tree.

=============  =================  ======  ======  ======  ======  ======  ======
Tree clock     Modes              SS      TT      FF      SS      TT      FF
                                  TE11                    QT10
=============  =================  ======  ======  ======  ======  ======  ======
tx_clk_occ     func, capture      280.4   202.6   159.2   276.2   198.6   155.9
orx_clk_occ    func, capture      273.1   195.4   151.5   253.5   180.8   140.4
hclk_root      func               179.6   128.7   100.7   171.3   122.8   97.1
scan_clk_tx    shift              233.2   172.2   138.3   225.4   166.0   132.8
scan_clk_orx   shift              238.1   173.5   137.2   217.6   158.2   125.3
scan_clk_hclk  shift, capture     151.1   111.4   89.6    140.2   104.0   84.8
=============  =================  ======  ======  ======  ======  ======  ======

2.3 Ports not timed against a clock
-----------------------------------

The ports that are not timed against a clock are given in the following
table. Each bound runs from the port to the flops that read it, with no
clock latency counted.

=============================  ============================  ============================
Ports                          Base grade                    1228.8 MHz grade
=============================  ============================  ============================
tx_rst_n                       904.22 ps, no hold check      813.80 ps, no hold check
orx_rst_n                      1808.44 ps, no hold check     1627.60 ps, no hold check
hresetn                        2500 ps, no hold check        2500 ps, no hold check
test_occ_en[0]                 904.22 ps, no hold check      813.80 ps, no hold check
test_occ_en[1]                 1808.44 ps, no hold check     1627.60 ps, no hold check
test_mode, scan_en             Held by case analysis in      As the base grade
                               each mode, not timed
=============================  ============================  ============================

test_mode and scan_en change only in the order of Bayamo-DPD clock
controllers, section 4. The SoC times the block's ports with the
hand-off's timing views and resolved constraints (section 8).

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
                     flag                            fourth tx_clk edge that samples
                                                     the port high
orx_rst_n  orx_clk   the register block on hclk, as  Fourth orx_clk edge
                     a flag
hresetn    hclk      none                            Fourth hclk edge
=========  ========  ==============================  ==================================

Each port clears a two-flop synchronizer asynchronously, and two further
flops carry its output to every synchronous reset of the domain, so a
reset acts on the logic only while the domain's clock runs. The SoC keeps
each clock running in func mode while its reset is asserted and released.
A foreign domain sees the reset however short the pulse, through two
flops that the port clears and a plain flop after them: from the first
rising edge of its own clock after the assertion until the third after
the release.

3.2 Order
---------

No reset order is needed. At power-up the SoC asserts all three resets,
starts the clocks and releases the resets in any order. Each fast domain
then loads its shadow registers from hclk by itself and reports ready in
STATUS.TX_READY and STATUS.ORX_READY.

Where the AHB manager shares hresetn, hresetn stays low for seven hclk
cycles or more at power-up, since the hclk gate can hold back the first
three edges (specification, section 4.2), and three or more at any later
reset, with hclk running. The register block then gives every ERROR that the reset
calls for in cycles that the manager, being in reset, ignores, and
answers the manager's first transfer after the release as its map says
(interface, section 3.1).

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
       later waits for TX_READY and ends DONE or TIMEOUT (specification,
       section 5.3).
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

4.1 Power for the SoC's budget
------------------------------

The block's power at the testbench's workload, at SS with each memory's
fixed figure, is given in the following table from sign-off's power runs.
The block figure holds both branches, each with the figure of its own
run. The clock gates on the memories' clock pins and on four register
banks of each branch (specification, section 4.5) stop those clocks in the
cycles that do not use them.

================  ==========  ==========  ==========  ==========  =========
Grade             One branch  Block       Memories    Leakage     Runs
                  mW          mW          fixed, mW   block, mW
================  ==========  ==========  ==========  ==========  =========
1105.92 MHz       18.918      58.166      4.0, 2.0    0.757       F13, TE11
1228.8 MHz        21.385      65.207      4.45, 2.23  0.855       QF8, QT10
================  ==========  ==========  ==========  ==========  =========

The fixed figures are those that sign-off adds to each fakeregfile and to
each fakeram macro. At the grade they are taken to scale with the access
rate, so the grade's power and drop figures rest on that estimate as well
as on the memories' typical-only views. In run TE11 the two branches take
37.836 mW and the top's five memories 15.049 mW of the 58.166 mW. Inside a
branch its two tables take 14.226 mW of the 18.918 mW (run F13). The
testbench's workload runs its commands close together, and the gates of
the master copies are open in 10.3% of the orx_clk cycles, the observation
capture's in 2.1% and the others' in 0.2% to 1.6% (runs TE11 and F13,
from the switching activity of their power runs). Where software adapts
less often, the gated memories are open less often than in these
figures. The grade's workload runs tx_clk at 808 ps and orx_clk at
1616 ps, not at 813.80 and 1627.60 ps, so its power figures (runs QF8
and QT10) are about 0.7% pessimistic.

4.2 IR drop share
-----------------

The static drop at SS (0.63 V) is held to 3% (18.9 mV) on each rail from
the feed points of section 4.3 to every cell. The base grade splits it as
2% at the top and 1% inside ``dpd_branch``. The 1228.8 MHz grade, whose
power is 12% higher at the workload (runs TE11 and QT10), splits it as
1.9% and 1.1%. The SoC's own drop up to the feed points is outside that
share. The analysis takes the feed points as ideal sources and draws each
branch as one load at its centre, so the drop inside a branch comes from
the branch's own run and adds to the top's. The results are given in the
following table. They follow the power of the memories, which rests on
their typical-only views, so every figure is an estimate.

===============  =====  ================  ================  ===============================  ==========
Level            Limit  VDD               VSS               Worst point                      Run
===============  =====  ================  ================  ===============================  ==========
bayamo_dpd       2%     1.34%, 8.45 mV    1.24%, 7.80 mV    at u_branch_main, (136.8, 78.4)  TE11
dpd_branch       1%     0.76%, 4.77 mV    0.69%, 4.34 mV    at its gain table, (8.3, 28.3)   F13
Together         3%     2.10%, 13.22 mV   1.93%, 12.14 mV   sum of the two worst points      TE11 + F13
bayamo_dpd_1229  1.9%   1.52%, 9.55 mV    1.40%, 8.82 mV    at u_branch_main, (136.8, 78.4)  QT10
dpd_branch_1229  1.1%   0.84%, 5.31 mV    0.77%, 4.83 mV    at its gain table, (8.3, 28.3)   QF8
Together         3%     2.36%, 14.86 mV   2.17%, 13.65 mV   sum of the two worst points      QT10 + QF8
===============  =====  ================  ================  ===============================  ==========

The sums are those of the project's own check (``make ir-drop-sum``),
which passed at both grades in main's sign-off run.

4.3 Feed points
---------------

The block's supply pins are M7 straps over the whole height of the die,
0.544 um wide, VSS and VDD alternating, each net at a pitch of 2.7 um. The
SoC feeds them from M8 rows that pair VDD with VSS, at a pitch of 20 um
from 10 um above the block's lower edge, with a V7 cut at every M7 strap
of either net that a row crosses. The sign-off configuration of each
grade lists those crossings as the sources of the drop analysis, and
``make signoff`` fails when they no longer match the final layout. The
feed points, the same for runs TE11 and QT10, are given in the following
table.

=======  =============  ============================  ============================
Rows     y (um)         VDD straps, x centres (um)    VSS straps, x centres (um)
=======  =============  ============================  ============================
1 to 5   10, 30, 50,    68 a row, 3.358 to 184.258    69 a row, 2.270 to 185.870
         70, 90
Total                   340                           345
=======  =============  ============================  ============================

One strap of each net at the east edge, 0.032 um wide where the die edge
clips it, is a pin but gets no feed point. An SoC grid that feeds the
block at other points, or fewer, voids the drop analysis of section 4.2.

5 Layout
========

5.1 Slot and outline
--------------------

Both grades keep release 1.3.1's die, branch outlines and pin places, so
an SoC floorplan made for release 1.3.1 takes either grade unchanged. The
project's pin check (``make release-1.3.1-pins``) found the LEF abstracts
of both levels of both grades with release 1.3.1's outline and every pin
in place (36 of 36 items) on release 1.6's layouts in the clean clone, and
its fault target fails on a moved pin there. The same comparison
(``scripts/handoff_pins.py`` on the four pairs) passes 36 of 36 items on
the abstracts of runs F13, TE11, QF8 and QT10. The hand-off of the
1228.8 MHz grade compares its abstracts with the base grade's pin by pin
and finds the same macro size and, for all 300 pins of the top and 360 of
the branch, the same direction, use, layers and shapes to 1 nm (18 of 18
items, runs QT10 and QF8 against TE11 and F13).

Only the obstructions differ. The grade uses SLVT cells (5.7% of the
30,758 logic cells at the top in run QT10 and 13.8% of the 14,398 in run
QF8, by ``make GRADE=1229 measure-top`` and ``measure-branch``), so its
abstracts also block the SLVT implant layers (``SLVTN`` and ``SLVTP``).
The base grade uses none. The SoC places no cell inside the outline in
either grade.

5.2 Pins
--------

The signal pins lie on the edges as given in the following table, the
same in runs TE11 and QT10. Spans are in um from the block's lower left
corner.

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
and north edges. Of the 298 signal pins, 59 lie on M4, 197 on M5 and 42
on M6.

5.3 Layers, keep-outs and routing over the block
------------------------------------------------

The top routes signals on M2 to M7 with its rails on M1 and M2 and straps
on M5, M6 and M7. Each branch routes signals on M2 to M6 and has its
supply pins on M6, where the top's M7 joins it. Signals take 5,260 um of
M7 wire in run TE11 and 7,886 um in run QT10. The M7 straps cover 39.7% of
the die, and other M7 metal 0.87% (TE11) and 1.30% (QT10), as the
hand-off's LEF check found. The block's abstract blocks M1 to M7 over its
whole outline, so the SoC places no cell and routes no wire on those
layers inside it.

M8 and M9 belong to the SoC. Over the block, M8 carries the SoC's supply
rows of section 4.3, and the SoC may route its own signals on M8 between
those rows and on M9. No keep-out outside the outline was analysed. The
block was checked for DRC and LVS as a die of its own, and no analysis
covers SoC wires over it or SoC cells beside it.

5.4 Spare cells
---------------

Both levels of both grades hold spare clusters for a fix in metal only,
each cluster of 17 kinds (section 9.1). They are placed at global
placement on a lattice of 14 um and fixed once placement is done. The
clusters and cells are given in the following table, from the spare
lists of the final layouts.

===============  ====  ========  =====
Level            Run   Clusters  Cells
===============  ====  ========  =====
bayamo_dpd       TE11  46        920
dpd_branch       F13   19        380
bayamo_dpd_1229  QT10  45        900
dpd_branch_1229  QF8   19        380
===============  ====  ========  =====

The spare lists (``bayamo_dpd_spares.txt`` and ``dpd_branch_spares.txt``
in the hand-off) give each cell's kind, master, cluster, place and tied
pins. Every spare input is tied low by its cluster's TIELO and every
output is open. The spare flip-flops have their clock pins tied, so they
are unclocked. The SoC's timing reports them as unclocked registers, which
is expected for the cells on the lists and for no other (46 at the top in
run TE11, 45 in run QT10). Their leakage is counted in the block's power
figures.

6 Test
======

The chip's test controller drives test_mode, scan_en, test_occ_en and
scan_clk and must keep the mode-change order and timing of Bayamo-DPD
clock controllers, section 4. That section gives the times in periods and
at the base grade's clocks in ns. The 1228.8 MHz grade's shorter periods
need no longer times. The chains, their description files and the shift
and capture values are given in Bayamo-DPD scan chains. In runs TE11 and
QT10 the top has 16 chains of 506 flops, 8,096 in all, with four lockup
latches, and every SE pin hangs on scan_en through buffers, not
inverted (``make measure-top``).

The block's clock gates (specification, section 4.5) take scan_en as their
test enable. The test controller must therefore hold scan_en high for the
whole of a shift, and every register and memory is then clocked at each
shift edge. In at-speed capture the functional enables, computed from the
shifted state, decide which memories and gated banks see the capture
pulses, and a gated register whose enable is low keeps its shifted value.
The project's scan_en check (``make scan-en-timing``) passed 228 of 228
items at both grades on runs TE11 and QT10, the gates' test pins among
them.

Shift and capture overwrite the block's registers, and the memories' clock
pins sit on the trees, so a test can also write the memories. After a test
the SoC asserts all three resets, and software runs the start-up sequence
of section 7.1 again, master copies included.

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

Software identifies the register map by ID, which reads 0x42440002 (map
revision 2) at both grades.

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
of the specification, in runs F13, TE11, QF8 and QT10. A configuration
written during a command takes effect through APPLY only when the command
ends.

7.3 After a reset of one domain
-------------------------------

Software recovers as section 3.3 gives for each reset. The window answers
ERROR while BUSY is set or orx_clk logic is not ready, so no window access
is made until ORX_READY is set and BUSY is clear.

8 Hand-off views
================

8.1 Contents
------------

Each grade is delivered as a hand-off of its own, with the same files
under the same names, since the modules keep theirs. A hand-off holds the
following:

* GDS of the top with the branches merged in, and the top's LEF abstract.
* The routed scan netlists of the top and of ``dpd_branch``.
* SPEF of both levels at SS, TT and FF.
* Liberty timing views of both levels at SS, TT and FF, written in func.
* The constraints of each mode and corner, with the port budgets resolved
  to numbers of the layout.
* The chain description files and the spare lists of both levels.

Their contents, the settings that a reader must apply beside the SDC, and
the checks are given in Bayamo-DPD hand-off views. The timing of the
memories in those views rests on the kit's typical-only macro views, so
figures that include them are estimates. A session that reads the
1228.8 MHz grade must load the SLVT libraries as well as the LVT and RVT
ones, because the grade's netlists hold SLVT cells (1,746 at the top in
run QT10).

8.2 Timing views
----------------

The Liberty views carry the block's on-chip variation, the constraints'
5% on cells and nets and 10% on the memories, in every arc, so the SoC
reads them as they are and leaves them out of its own cell derate. The
views leave out the exceptions that name -through or -to points. Shift
and capture read the same views, which were compared with flat timing in
func only. A session that reads the hand-off netlist, SPEF, libraries and
resolved constraints, with each branch timed by its Liberty view as in
sign-off, gives sign-off's worst slack in every mode and corner.

The hand-off's checks on main's runs are given in the following
table. The arcs are the views' boundary arcs against flat timing at SS,
TT and FF, all pessimistic. A view fails the comparison with flat timing
at any optimistic arc or at an arc more than 10 ps pessimistic.

=============================  ======================  ======================
Check                          Base grade (F13, TE11)  1228.8 MHz (QF8, QT10)
=============================  ======================  ======================
Resolved SDC against sign-off  102 of 102, equal       102 of 102, equal
Views against flat timing      36 of 36                36 of 36
Top's arcs over flat timing    0.10 to 7.96 ps         0.10 to 8.27 ps
Branch's arcs over flat        0.35 to 4.52 ps         0.21 to 4.51 ps
LEF abstract against GDS       27 of 27                27 of 27
Pins against the base grade    not applicable          18 of 18
=============================  ======================  ======================

The least margins are those of the top's clock-to-output arcs. In the base
grade the late ones lie 0.10 ps on the safe side of flat timing at SS. In
the 1228.8 MHz grade the early ones lie 0.10 ps on the safe side at FF and
1.73 ps inside the 10 ps bound at SS. A new layout may need the views'
guards set again, as run QT10 did. With the grade top's check guard of
4.0 ps its setup arcs came up to 0.37 ps optimistic (TT), so that guard is
5.0 ps from commit 00c170f (Bayamo-DPD register block repair record,
section 5).

9 Metal-only changes
====================

9.1 Spare cells
---------------

A metal-only change connects the spare cells of section 5.4 and leaves
every base layer of the block as it was, so the SoC's base masks stay and
only metal and via masks change. The pins, the outline and the LEF
abstract do not change. Each cluster holds the cells given in the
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

An unused spare flip-flop is unclocked and on no scan chain. Its CLK, D,
SE and SI pins sit on its cluster's tie net (``spare_cNNN_lo``). A test
flow that counts the scan flops of the netlist takes the spares from the
spare lists and leaves them out.

Every standard cell of a branch lies within 20 um of a spare of each kind
(at most 16.28 um in run F13 and 15.69 um in run QF8). At the tops the
same holds everywhere but in the strip of 1.9 um between the branches and
the east edge, which holds output buffers and no cluster. Its farthest
cell lies 50.00 um (TE11) and 49.87 um (QT10) from a spare of some kind,
beyond the reach of section 9.2 (``make spare-distance-top``).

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

The trial change of the project (CTRL.DONE_IRQ_OFF and ID revision 3) was
laid onto run TE8's spares as run ET6, which ends on SIGNOFF PASS and is
not released. It took 9 spares and routed 32 nets again, and its
sign-off gave a worst setup slack of +99.4 ps and hold slack of +10.0 ps
(runs table, run ET6; release notes, section 6.2). The trial was run on
neither TE11's nor QT10's spares, so its spares, nets and masks on those
layouts are not measured.

9.3 Identification register
---------------------------

The ID register has no flops of its own. Synthesis folds its constant
into the read logic of hrdata, so a bit that reads 1 is the decode of an
ID read gated into that bit's read path. A revision change flips bits of
that constant, and each flipped bit costs one spare (an XOR2 or XNOR2 on
the bit's old read net, with the decode of an ID read that a standing
gate already gives). The polarity of that standing gate decides which of
the two kinds is taken. Revision 3 of the trial flips bit 0 and took one
XNOR2 in run ET6.

9.4 Masks
---------

Every net that a change touches is routed again from its pins, so its
old wires come off every layer that they used and its new wires go onto
every layer that it uses now. The masks that change are those from M1,
where the pins are entered, up to the highest layer that a touched net
used before or after the change, with the vias between them. Every mask
above that layer stays, and so do the wires of every net that the change
does not touch. A touched net is routed again on the layers up to the
highest that it used before, and a net of the change's own keeps to M1 to
M3. Keeping every net to M1 to M3 would spare no mask, because the old
wires of a touched net leave the upper layers in either case.

In run ET6 the highest layer that a touched net had used was M7, so the
masks M1 to M7 and V1 to V6 changed, and no shape changed on V7 or above.
A fix can therefore change any metal and via mask up to M7. No range
passes M7, the top's highest signal layer, so V7 and the SoC's M8 and M9
stay.

10 Outline B
============

10.1 Slot and outline
---------------------

The SoC's second floorplan places its eight transmit chains in two
columns of four, in slots of at most 153.0 by 128.0 um. Outline B,
``bayamo_dpd_b``, is the base grade's block (1105.92 MHz) for that slot:
the same RTL, netlist, constraints, registers and hardened ``dpd_branch``
as ``bayamo_dpd``, laid out again (specification, section 9.4). Its die
is 152.928 by 127.440 um (19,489.1 um2, 1.2000:1, run OB7), with the
metal layers M1 to M7 and supply from the SoC's M8 as in outline A. The
branches stand at the south-east corner, main above peaking. Only the
base grade is built in outline B.

10.2 Pins
---------

Every port keeps outline A's side, name, direction and budget (section 2);
only its place along the side differs. tx_clk enters the west edge at
y = 52.96 um, the samples and tx_rst_n within 20 um of it; the outputs
leave the east edge beside their branch; observation, orx_clk
(x = 52.19 um) and orx_rst_n stand on the south edge at x = 44.5 to
52.2 um; the register bus, hclk (x = 81.08 um), scan_clk and the test
ports on the north edge. The places are those of outline B's LEF abstract
(``build/handoff_b/bayamo_dpd_b.lef``); an SoC floorplan made for outline
A's pin places does not fit outline B.

10.3 Insertion and balance point
--------------------------------

The project's clock measurement (``make build/bayamo_dpd_b/clocks.rpt``)
on run OB7 gives the following figures at SS, in ps, with the same
definitions as section 1.2; every tx_clk and orx_clk tree stays under the
350 ps cap in every mode at SS and FF.

=====  =============  =========  ====  =====  ======
Mode   Tree clock     Insertion  Skew  Mean   Spread
=====  =============  =========  ====  =====  ======
func   tx_clk_occ     306.4      38.7  266.6  9.2
func   orx_clk_occ    326.8      45.3  277.9  23.7
shift  scan_clk_tx    278.4      38.7  240.8  9.3
shift  scan_clk_orx   301.6      45.3  254.7  23.7
=====  =============  =========  ====  =====  ======

Sign-off puts the mean arrival at the tx_clk port registers 265.7 ps
after the tx_clk pin at SS in func, with 7.0 ps of port skew, so the SoC
adds 84.3 ps of its own tree ahead of the pin to reach the 350 ps
balance point (outline A: 69.6 ps, section 1.3). At orx_clk the port
registers' mean is 279.7 ps, with 17.7 ps of port skew (run OB7's
sign-off report).

10.4 Power
----------

At the testbench's workload at SS, sign-off gives 58.005 mW for outline B
(run OB7, with both branches of run F13 and the memories' fixed
figures), against 58.166 mW for outline A (run TE11); the goal of 67.4 mW
holds for both. The SoC feeds outline B from M8 rows at y = 10, 30, 50,
70, 90 and 110 um, at every M7 strap of either net that a row crosses:
56 straps of each net a row, VDD at x = 3.358 to 151.858 um and VSS at
2.270 to 150.770 um, 336 feed points on each rail, as
``signoff/bayamo_dpd_b.toml`` lists them. The top's static drop at SS is
1.23% (VDD) and 1.21% (VSS), and with the branch's 0.76% and 0.69% the
sums are 1.98% and 1.90%, under 3% (``make ir-drop-sum-b``).

10.5 Hand-off views
-------------------

Outline B is delivered in a hand-off of its own (``make handoff-b``,
folder ``build/handoff_b``) with outline A's files and checks, in which
the top's cell and files are named ``bayamo_dpd_b``: the LEF macro, the
Liberty cell and libraries, the netlist's top module, the GDS's top cell,
the SPEF's design and the resolved constraints' current design. The branch
keeps its name and its files are run F13's. One library can therefore hold
both outlines. In main's hand-off outline B's views passed outline A's
checks (resolved constraints 102 of 102, views against flat timing 36 of
36, LEF abstract 27 of 27), with the top's arcs +0.06 to +8.45 ps and the
branch's +0.34 to +4.54 ps over flat timing, and each of the 29 delivered
files equals its checked source renamed. The views and their checks are
described in Bayamo-DPD hand-off views, section 10.

