.. ---------------------------------------------------------------------------
.. controllers.rst : clock controllers and hclk root of bayamo_dpd
.. ---------------------------------------------------------------------------

==================================
Bayamo-DPD clock controllers
==================================

Each of the three clock trees of ``bayamo_dpd`` starts at a controller
that selects what the tree carries (specification, section 4.2).
``u_occ_tx`` and ``u_occ_orx`` are two instances of the on-chip clock
controller ``occ``, one on tx_clk and one on orx_clk. ``u_hclk_root``
(module ``hclk_root``) is a simpler root without capture pulses. Every
controller synchronizes the test inputs on its own free-running clock,
gates that clock with an integrated clock gate (``ICGx1_ASAP7_75t_R``) and
selects between the gated clock and scan_clk in an AND-OR mux (``AO22x2``
with an ``INVx2_ASAP7_75t_R`` select inverter). The synthesis RTL
(``rtl/asap7``) places the gate and both mux cells as fixed cells, and
synthesis and layout keep them. The final netlists carry the mux as
``AO22x2_ASAP7_75t_L`` in runs TE11 and OB7 and ``AO22x2_ASAP7_75t_SL`` in
run QT10, in place of the RVT cell that the RTL names. Timing repair made
the select inverter an ``INVx1_ASAP7_75t_R`` at ``u_occ_orx`` in run TE11,
at ``u_occ_tx`` in run QT10 and at all three controllers in run OB7. The
mux output ``u_mux.u_mux/Y`` is the root of the tree and the source pin of
the tree's generated clocks in the constraints. In each of the three runs
one ``BUFx16f_ASAP7_75t_L`` port buffer drives scan_clk to the three muxes
alone.

In functional mode each tree carries its own clock. In shift all three
carry scan_clk. In capture each fast tree carries exactly two full-rate
pulses of its own clock when its bit of test_occ_en is set, and the hclk
tree carries scan_clk. The gates and muxes switch only while their inputs
are low, provided the test controller keeps the order of section 4.

Both speed grades are built from the same RTL. The 1228.8 MHz grade runs
tx_clk at 813.80 ps and orx_clk at 1627.60 ps, with hclk and scan_clk as
at the base grade (specification, section 4.1). Its layouts are runs QF8
(branch) and QT10 (top), and those of the base grade runs F13 and TE11.
Outline B's top, run OB7, holds the base grade's branch of run F13.

1 Structure
===========

1.1 Ports
---------

The ports of the two modules are given in the following table.

=========  =====  =========  =================================================
Port       Dir    Module     Function
=========  =====  =========  =================================================
fast_clk   in     occ        Free-running fast clock from its port. Clocks the
                             controller's registers and feeds the gate.
hclk       in     hclk_root  Free-running hclk from its port, as fast_clk
scan_clk   in     both       Test clock from its port, input of the mux
test_mode  in     both       Port test_mode, synchronized inside
scan_en    in     occ        Port scan_en, synchronized inside
occ_en     in     occ        The controller's bit of test_occ_en, read only in
                             the cycle in which the scan_en fall is detected
clk_out    out    both       Root of the tree (``u_mux.u_mux/Y``)
=========  =====  =========  =================================================

The instances are connected at the top as given in the following table.
The tree clocks are named as in the constraints.

=============  ========  ==============  ===========  =============  =============
Instance       Clock     occ_en          func         shift          capture
=============  ========  ==============  ===========  =============  =============
u_occ_tx       tx_clk    test_occ_en[0]  tx_clk_occ   scan_clk_tx    tx_clk_occ
u_occ_orx      orx_clk   test_occ_en[1]  orx_clk_occ  scan_clk_orx   orx_clk_occ
u_hclk_root    hclk      none            hclk_root    scan_clk_hclk  scan_clk_hclk
=============  ========  ==============  ===========  =============  =============

1.2 Registers
-------------

The controllers' registers are given in the following table. None of them
is on a scan chain, and none has a reset. The fast controllers clear their
pulse logic while the synchronized test_mode is low.

=========  ==========================  =====  ==============================================
Module     Register                    Width  Function
=========  ==========================  =====  ==============================================
occ        u_sync_mode.stage1, stage2  2      Two-flop synchronizer, bit 0 test_mode, bit 1
                                              scan_en
occ        scan_en_last                1      scan_en_sync one cycle later, to detect its fall
occ        counting                    1      Counting from the detected fall
occ        count                       4      Fast cycles since the detected fall
occ        window                      1      Gate enable for the two pulses
hclk_root  u_sync_mode.stage1, stage2  1      Two-flop synchronizer of test_mode
hclk_root  stage3                      1      Third stage of test_mode, the mux select
=========  ==========================  =====  ==============================================

Each fast controller has 11 flops and the hclk root 3. They are clocked
from the clock port ahead of the mux, not from the tree, and the tree
builder brought them close to the tree's mean. Their clock arrivals at SS
in func mode, from the earliest early to the latest late arrival, are
given in the following table in ps after the port, with the mean of the
tree that the mux drives (clock reports of runs TE11, QT10 and OB7).

=======  ===============  =====  ===============  =====  ===============  =====
Clock    Registers, TE11  Tree   Registers, QT10  Tree   Registers, OB7   Tree
=======  ===============  =====  ===============  =====  ===============  =====
tx_clk   263.3 to 300.1   277.7  252.5 to 287.2   274.3  245.6 to 279.8   266.6
orx_clk  259.0 to 294.6   270.4  240.4 to 274.1   254.3  266.0 to 302.4   277.9
hclk     169.0 to 193.2   179.5  163.1 to 185.1   171.1  195.6 to 222.7   220.8
=======  ===============  =====  ===============  =====  ===============  =====

1.3 Gate and mux
----------------

The gate enable and the mux select are given in the following table.

===========  =====================================  ======================================
Controller   Gate enable                            Mux selects scan_clk when
===========  =====================================  ======================================
occ          ~test_mode_sync | window               test_mode_sync & scan_en_sync
hclk_root    ~stage2 & ~stage3                      stage3
===========  =====================================  ======================================

The gate's latch is transparent while its clock is low, so an enable that
changes after a rising edge takes effect at the next rising edge, and the
gated clock never carries a partial pulse. The mux has no such protection.
Its select must change only while both of its inputs are low, which the
stages behind it and the order of section 4 ensure.

The test pins of the three controllers' gates are tied low, and in each
final top netlist a ``TIELOx1_ASAP7_75t_L`` drives each of them. The clock
gates below the roots take scan_en on their test pins instead (Bayamo-DPD
scan chains, section 5.2).

2 Modes and test_occ_en
=======================

The ports select the mode as given in the following table.

=======  =========  =======  =====================================================
Mode     test_mode  scan_en  Trees
=======  =========  =======  =====================================================
func     0          0        Each tree its own clock
shift    1          1        scan_clk on all three trees
capture  1          0        Two pulses on each enabled fast tree, scan_clk on the
                             hclk tree
=======  =========  =======  =====================================================

The coding of test_occ_en in capture is given in the following table.

===========  ================  ================
test_occ_en  tx_clk tree       orx_clk tree
===========  ================  ================
00           no pulse          no pulse
01           two pulses        no pulse
10           no pulse          two pulses
11           two pulses        two pulses
===========  ================  ================

The constraints treat test_occ_en as static for a whole test and bound
each bit from the port by one period of the clock that reads it (section
4.1). The controller reads its bit only in the cycle in which it detects
the scan_en fall, so the bits may also change while scan_en is high,
provided they are stable when it falls. The unit testbench and the
gate-level testbench of the controllers both set them as scan_en rises for
each load. In func the controllers ignore test_occ_en.

3 Capture
=========

3.1 Fast controllers
--------------------

A capture starts when scan_en falls with test_mode high and scan_clk low.
Let A be the first rising edge of the fast clock that samples scan_en low.
The controller's state after each edge is given in the following table
(edges of the controller's own clock, counted from A). The count holds its
last value between captures and starts again from 0 at each.

==========  ======  ============  ============  ========  ======  ======  ================  ========
Edge        stage1  scan_en_sync  scan_en_last  counting  count   window  Mux passes        clk_out
==========  ======  ============  ============  ========  ======  ======  ================  ========
before A    1       1             1             0         held    0       scan_clk          low
A           0       1             1             0         held    0       scan_clk          low
A+1         0       0             1             0         held    0       gated fast clock  low
A+2         0       0             0             1         0       0       gated fast clock  low
A+3 to A+9  0       0             0             1         1 to 7  0       gated fast clock  low
A+10        0       0             0             1         8       1       gated fast clock  low
A+11        0       0             0             1         9       1       gated fast clock  pulse 1
A+12        0       0             0             0         10      0       gated fast clock  pulse 2
A+13 on     0       0             0             0         10      0       gated fast clock  low
==========  ======  ============  ============  ========  ======  ======  ================  ========

The fall is detected at A+2, where counting starts. The window register
rises at A+10, eight edges later, and falls at A+12, so the gate passes
the edges A+11 and A+12, each with a full high phase of the fast clock
and one period apart. The controller then stays quiet until scan_en rises
and falls again. Without its bit of test_occ_en the controller never
starts counting, and its tree carries no pulse.

Edge A comes up to one period after the scan_en fall at the port, so the
first pulse rises 11 to 12 periods after the fall and the second pulse
has ended 13.5 periods after it. A first synchronizer stage that resolves
late moves both by one period. The times are given in the following
table.

=======  ==========  ==========  ==================  ===================
Clock    Grade       Period      First pulse rises   Second pulse ended
                                 after the fall      by
=======  ==========  ==========  ==================  ===================
tx_clk   base        904.22 ps   9.9 to 10.9 ns      12.2 ns
orx_clk  base        1808.44 ps  19.9 to 21.7 ns     24.4 ns
tx_clk   1228.8 MHz  813.80 ps   9.0 to 9.8 ns       11.0 ns
orx_clk  1228.8 MHz  1627.60 ps  17.9 to 19.5 ns     22.0 ns
=======  ==========  ==========  ==================  ===================

3.2 hclk root
-------------

The hclk root does not read scan_en. Its mux selects scan_clk as long as
test_mode is high, so the hclk tree carries scan_clk in shift and capture
alike, and hclk itself clocks only the root's three stages. In capture the
hclk flops take one capture for each scan_clk pulse that the tester
gives. The unit testbench gives those pulses after the fast pulses, with
the fast trees quiet.

3.3 One pattern at the ports
----------------------------

A pattern runs at the ports as given in the following table. Each wait is
the least that the controllers need, and section 4.1 gives it in ns at
both grades.

====  ==========================================  =============================================
Step  At the ports                                scan_clk then stays low for at least
====  ==========================================  =============================================
1     test_occ_en set, scan_clk and scan_en low,  Four hclk cycles
      test_mode rises
2     scan_en rises                               Three orx_clk periods
3     scan_clk runs at 10 ns for 506 shifts, the  No wait
      length of the longest chain
4     scan_en falls                               13 periods of the slowest enabled fast clock
5     scan_clk pulses for the hclk tree, if the   No wait
      pattern captures there
6     scan_en rises, and step 3 unloads this      Three orx_clk periods
      pattern while it loads the next
7     After the last pattern, test_mode falls     Four hclk cycles
      with scan_en low
====  ==========================================  =============================================

4 Mode changes
==============

4.1 Order
---------

The specification (section 4.3) sets the following order, so that every
gate starts and stops on whole periods and every mux switches between two
low inputs:

1. test_mode changes only while scan_en and scan_clk are low.
2. scan_clk stays low for at least four hclk cycles after test_mode
   changes.
3. scan_en changes only while scan_clk is low, the pulse window is
   closed, and at least four cycles of the slowest running clock have
   passed since test_mode changed.
4. scan_clk stays low for at least three orx_clk periods after scan_en
   changes, and scan_en stays low in capture for at least 13 periods of
   the slowest enabled fast clock.

Rule 4 gives the closed pulse window of rule 3 its length. The timing
requirements are given in the following table for both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - Requirement
     - Base grade
     - 1228.8 MHz grade
     - Reason
   * - scan_clk low after test_mode changes, 4 hclk cycles
     - 10 ns
     - 10 ns
     - The hclk mux switches after the third hclk edge that samples the
       change, up to three periods plus one for a late first stage
   * - scan_clk low after scan_en changes, 3 orx_clk periods
     - 5.43 ns
     - 4.88 ns
     - A fast mux switches after the second edge that samples scan_en
   * - scan_en low in capture, 13 periods of the slowest enabled fast clock
     - 23.51 ns (orx_clk), 11.75 ns (tx_clk alone)
     - 21.16 ns (orx_clk), 10.58 ns (tx_clk alone)
     - The second pulse must leave the mux before the select returns to
       scan_clk
   * - scan_en after test_mode changes, 4 cycles of the slowest running
       clock
     - 10 ns (hclk)
     - 10 ns (hclk)
     - The synchronized test_mode must settle before scan_en moves
   * - test_occ_en from the port, bit 0 and bit 1
     - 904.22 and 1808.44 ps
     - 813.80 and 1627.60 ps
     - Bound by the constraints, hold cut

A free-running 10 ns scan_clk is low for 5 ns, which is less than the
base grade needs after a scan_en change, so the tester stops scan_clk
around each scan_en change. The benches keep scan_clk low for 10 ns or
more after every mode change, and the scan_en check holds it low for
exactly three orx_clk periods (section 4.4). Nothing in the block enforces
these times.

Under this order every high and low phase at a controller output is at
least 45% of the period of the clock that it carries (finding R5 of the
Bayamo-DPD design review). If scan_en changes while scan_clk runs, a
controller can pass a runt of scan_clk (section 5.4).

4.2 Entry and exit at the fast controllers
------------------------------------------

With scan_en low, a test_mode change only opens or closes the gate. Let F1
be the first fast edge that samples the change. The outputs are given in
the following table.

======  ==============  =======================  ========================
Edge    test_mode_sync  Entry (test_mode rises)  Exit (test_mode falls)
======  ==============  =======================  ========================
F1      old value       pulse                    no pulse
F2      new value       pulse                    no pulse
F3 on   new value       no pulse                 pulse every edge
======  ==============  =======================  ========================

The sweep of section 5.3 counts these pulses on the routed netlists.

4.3 Entry and exit at the hclk root
-----------------------------------

The hclk root needs a third stage, because its mux must not switch while
the gated hclk is high. Let H1 be the first hclk edge that samples the
change.

The states on entry, when test_mode rises, are given in the following
table.

=====  ======================  ======  ========  ==================================
Edge   stage1, stage2, stage3  Enable  Mux       clk_out
=====  ======================  ======  ========  ==================================
H1     1, 0, 0                 1       hclk      pulse
H2     1, 1, 0                 0       hclk      pulse
H3     1, 1, 1                 0       scan_clk  no pulse, mux switches after H3
H4 on  1, 1, 1                 0       scan_clk  scan_clk
=====  ======================  ======  ========  ==================================

The states on exit, when test_mode falls, are given in the following
table.

=====  ======================  ======  ========  ==================================
Edge   stage1, stage2, stage3  Enable  Mux       clk_out
=====  ======================  ======  ========  ==================================
H1     0, 1, 1                 0       scan_clk  scan_clk, which must be low
H2     0, 0, 1                 0       scan_clk  low
H3     0, 0, 0                 1       hclk      low, mux switches after H3
H4 on  0, 0, 0                 1       hclk      pulse every edge
=====  ======================  ======  ========  ==================================

On entry the gated hclk stops one edge before the mux switches, and on exit
its first pulse comes one edge after the mux has switched. The mux
therefore switches between two low inputs as long as scan_clk is held low
until after H3.

4.4 Mux switches on the layouts
-------------------------------

The own check ``make scan-en-timing`` times the switches of each fast
controller's mux on the final layouts at SS, TT and FF, from the figures
of the scan_en synchronizers (Bayamo-DPD timing constraints, section 6):
onto scan_clk before the first shift edge, off scan_clk after its last
fall, and back onto scan_clk once the last capture pulse has left. Every
item passed at both grades, and in ``make scan-en-timing-b`` at outline B,
in the ``make signoff`` of commit 7f83d21. The worst slacks are given in
the following table, in ps. At every corner the first check binds at
``u_occ_orx`` and the other two at ``u_occ_tx``.

=======================================  ====  ========  ========  ========
Check                                    Run   SS        TT        FF
=======================================  ====  ========  ========  ========
On scan_clk before the first shift edge  TE11  1354.8    1514.6    1605.4
Off scan_clk after its last fall         TE11  1040.7    992.4     962.9
Back on scan_clk after the last pulse    TE11  720.5     646.6     605.3
On scan_clk before the first shift edge  QT10  1281.3    1402.4    1468.0
Off scan_clk after its last fall         QT10  1007.0    940.0     897.1
Back on scan_clk after the last pulse    QT10  717.0     626.7     573.9
On scan_clk before the first shift edge  OB7   1292.4    1472.7    1575.4
Off scan_clk after its last fall         OB7   1131.2    1050.2    1000.0
Back on scan_clk after the last pulse    OB7   809.3     705.2     645.6
=======================================  ====  ========  ========  ========

The top timed with the branch's views and the flat netlist give the same
figures. The hclk root reads no scan_en and is not part of this check.

5 Gate-level results
====================

5.1 Runs
--------

The controllers were simulated on the routed tops in two ways. ``make
occ-gate`` repeats the unit testbench's pulse checks at zero delay on the
whole routed netlist. ``make occ-sweep`` annotates the routed delays at SS
and at FF and walks the test_mode edge through one period of each clock in
5 ps steps, keeping the order of section 4.1. Each step enters test mode,
shifts, captures with test_occ_en equal to the step number modulo 4,
leaves test mode and checks func. Every edge at a mux output must follow a
port edge by the path's delay, and every phase must be at least 45% of the
period of the clock that it carries.

Both targets ran at both grades, and as ``make occ-gate-b`` and ``make
occ-sweep-b`` at outline B, in the ``make signoff`` of commit 7f83d21.
The runs are given in the following table, with the time of each
simulation (the sweep's two corners run side by side). Each top took the
final branch netlist of its grade in both branch instances, outline B
that of the base grade. The testbench keeps every tx_clk edge
on a multiple of 4 ps, so at the 1228.8 MHz grade it runs tx_clk at
808 ps and orx_clk at 1616 ps, the grade's period rounded down to 8 ps.
The run record "Clock controllers at gate level" gives the method and the
fitting of the SDF files on an earlier layout.

=====================  ============================  ============================  ============================
Item                   Base grade                    1228.8 MHz grade              Outline B
=====================  ============================  ============================  ============================
Netlists               runs TE11 and F13             runs QT10 and QF8             runs OB7 and F13
Testbench periods      904 and 1,808 ps              808 and 1,616 ps              904 and 1,808 ps
Sweep steps            181 tx_clk, 362 orx_clk,      162 tx_clk, 324 orx_clk,      181 tx_clk, 362 orx_clk,
                       500 hclk                      500 hclk                      500 hclk
Controllers' fan-in    145 cells, 40 of them         141 cells, 40 of them         161 cells, 40 of them
                       their own                     their own                     their own
Cells timed            31,157                        30,526                        32,145
Results                pulses 4 of 4, sweep 8 of 8   pulses 4 of 4, sweep 8 of 8   pulses 4 of 4, sweep 8 of 8
Simulation time        pulses 33 s, sweep 348 s at   pulses 41 s, sweep 387 s at   pulses 47 s, sweep 529 s at
                       SS and 355 s at FF            SS and 663 s at FF            SS and 494 s at FF
=====================  ============================  ============================  ============================

The timing checks of the five first synchronizer stages are dropped, so
that each takes the old or the new value instead of an unknown.

5.2 Zero-delay pulse checks
---------------------------

The checks of ``make occ-gate`` are given in the following table.

======================================================================  ======  ======  ======
Check                                                                   TE11    QT10    OB7
======================================================================  ======  ======  ======
Path delays found in func and shift                                     pass    pass    pass
func mode carries the fast clocks                                       pass    pass    pass
Two pulses per enabled capture, none when disabled, scan_clk in shift   pass    pass    pass
No phase under 45% over 60 random mode sequences                        pass    pass    pass
Phases measured                                                         11,958  12,860  11,958
Narrowest phase                                                         50.00%  50.00%  50.00%
======================================================================  ======  ======  ======

5.3 Sweep with routed delays
----------------------------

Every step passed at both corners at both grades and at outline B. The
delays from each port to the mux output are given in the following
table, in ps, rising and falling.

===========  ====  =========  ========  =========  ========
Output       Run   Own clock  scan_clk  Own clock  scan_clk
                   SS         SS        FF         FF
===========  ====  =========  ========  =========  ========
u_occ_tx     TE11  109, 109   65, 67    55, 55     37, 37
u_occ_orx    TE11  102, 103   69, 70    52, 51     39, 39
u_hclk_root  TE11  93, 93     64, 67    47, 46     37, 36
u_occ_tx     QT10  113, 112   64, 67    59, 59     38, 37
u_occ_orx    QT10  105, 105   68, 70    55, 54     39, 39
u_hclk_root  QT10  90, 91     58, 61    46, 46     34, 34
u_occ_tx     OB7   108, 107   83, 86    54, 53     50, 51
u_occ_orx    OB7   103, 103   81, 85    53, 51     49, 51
u_hclk_root  OB7   115, 114   75, 78    59, 59     44, 46
===========  ====  =========  ========  =========  ========

The scan_clk paths are shorter than each mux's own clock path, except at
FF in run OB7, where the falling delays of ``u_occ_orx`` are both 51 ps.
The narrowest phases, in percent of the period of the clock that each
phase carries, are given in the following table with the phases measured
at each output.

===========  ====  =======  ======  =======  ======  =========  =========
Output       Run   High SS  Low SS  High FF  Low FF  Phases SS  Phases FF
===========  ====  =======  ======  =======  ======  =========  =========
u_occ_tx     TE11  50.00    49.98   50.00    50.00   55,893     55,932
u_occ_orx    TE11  50.01    49.94   49.94    50.00   30,059     30,057
u_hclk_root  TE11  50.00    49.97   49.96    50.01   18,607     18,601
u_occ_tx     QT10  49.88    49.97   49.99    50.00   58,651     58,677
u_occ_orx    QT10  50.00    49.98   49.94    50.00   31,266     31,266
u_hclk_root  QT10  50.03    49.96   50.00    50.00   17,617     17,627
u_occ_tx     OB7   49.89    49.97   49.89    49.99   55,899     55,936
u_occ_orx    OB7   50.00    49.96   49.89    49.98   30,067     30,057
u_hclk_root  OB7   49.96    49.97   50.00    49.98   18,601     18,601
===========  ====  =======  ======  =======  ======  =========  =========

Every narrowest phase lies within 0.12 points of 50%, which the
difference between a path's rising and falling delay accounts for. The
least, the high phase of ``u_occ_tx`` in run QT10 at SS, is 1 ps short of
half of 808 ps, the difference between the path's 113 ps rise and 112 ps
fall. The edge crossed the sampling point of every synchronizer, and the
counts were the same at both grades and at outline B, at both corners and
in all three sweeps. They are given in the following table.

===========  ==================================  ====================================
Output       Pulses passed after the entry edge  Cycles held back after the exit edge
===========  ==================================  ====================================
u_occ_tx     1 or 2                              1 or 2
u_occ_orx    1 or 2                              1 or 2
u_hclk_root  1 or 2                              2 or 3
===========  ==================================  ====================================

The hclk root holds one cycle more on exit because its gate waits for
stage 3.

5.4 Fault runs
--------------

Each check has a fault target that feeds it a bad input and passes only
if the check fails. The targets are given in the following table.

======================  ================================================  ==================================
Target                  Bad input                                         Check that must fail
======================  ================================================  ==================================
occ-gate-fault, count   A capture expected to give three pulses           Pulse count
occ-gate-fault, order   scan_en drops 1 ns into a scan_clk high phase in  Phase width
                        the first capture of each random sequence
occ-sweep-fault         test_mode drops in shift with scan_clk running,   Phase width, in every sweep at
                        every other step, on the controllers' fan-in      both corners
                        alone
occ-pulse-fault         The unit testbench with the pulse window one      Pulse position
                        cycle early
======================  ================================================  ==================================

All of them were run on release 1.4's RTL and routed tops at both grades
in the release clone of a424e4b during release 1.4.1, and each failed as
it must (``occ-gate-fault`` 34 and 44 s, ``occ-sweep-fault`` 22 and
16 s, ``occ-pulse-fault`` 13 and 1 s; Bayamo-DPD release 1.4.1 record).
On release 1.6's layouts (TE9 and QT9) each failed as it must again
(``occ-gate-fault`` 81 and 55 s, ``occ-sweep-fault`` 38 and 28 s,
``occ-pulse-fault`` 17 and 1 s; Bayamo-DPD release 1.6 record, section
9). On release 1.7's layouts (TE11 and QT10) each failed as it must
again (``occ-gate-fault`` 75 and 105 s, ``occ-sweep-fault`` 45 and
44 s, ``occ-pulse-fault`` 26 and 2 s; Bayamo-DPD release 1.7 record,
section 3).
The results on older layouts are given in the Bayamo-DPD release notes,
section 1.

5.5 Not checked
---------------

* The first synchronizer stages take the old or the new value in the
  simulation. Their resolution time and failure rate are not simulated.
* The delays are those of the layout tool's extraction at each corner,
  without derates, crosstalk, jitter or the constraints' uncertainty.
* Only the offset to the swept clock is stepped. The other clocks run
  free, and their periods are whole picoseconds (section 5.1). The grade's
  testbench periods are 0.7% shorter than its clocks, so its phases are
  measured against 808 and 1,616 ps.
* The sweep does not measure the pulses against the scan_en fall. The
  pulse position is checked at zero delay in the unit testbench only.
* The pattern of section 3.3 has been run in the testbenches only.
