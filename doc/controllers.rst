.. ---------------------------------------------------------------------------
.. controllers.rst : clock controllers and hclk root of bayamo_dpd
.. ---------------------------------------------------------------------------

==================================
Bayamo-DPD clock controllers
==================================

Each of the three clock trees of ``bayamo_dpd`` starts at a controller
that selects what the tree carries. ``u_occ_tx`` and ``u_occ_orx`` are two
instances of the on-chip clock controller ``occ``, one on tx_clk and one
on orx_clk. ``u_hclk_root`` (module ``hclk_root``) is a simpler root
without capture pulses. Every controller synchronizes the test inputs on
its own free-running clock, gates that clock with an integrated clock gate
(``ICGx1_ASAP7_75t_R``) and selects between the gated clock and scan_clk in
an AND-OR mux (``AO22x2_ASAP7_75t_L`` with an ``INVx2_ASAP7_75t_R`` select
inverter). The gate and both mux cells are kept through synthesis and
layout. The mux output ``u_mux.u_mux/Y`` is the root of the tree and the
source pin of the tree's generated clocks in the constraints.

In functional mode each tree carries its own clock. In shift all three
carry scan_clk. In capture each fast tree carries exactly two full-rate
pulses of its own clock when its bit of test_occ_en is set, and the hclk
tree carries scan_clk. The gates and muxes switch only while their inputs
are low, provided the test controller keeps the order of section 4.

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
builder brought them close to the tree's mean. In run TF5 they see their
clock at 269.8 to 306.3 ps (tx_clk), 246.4 to 280.8 ps (orx_clk) and
164.6 to 189.0 ps (hclk) after the port at SS.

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
bit 0 by one tx_clk period and bit 1 by one orx_clk period from the port.
Because the controller reads its bit only when it detects the scan_en fall,
the bits may also change during a load shift, as the unit testbench does.
In func the controllers ignore test_occ_en.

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

Measured from the scan_en fall at the port, the first pulse comes 11 to 12
periods later, or 12 to 13 when the first synchronizer stage resolves late,
as given in the following table.

=========  ========  ==================  ====================
Clock      Period    First pulse after   Last pulse ends
                     scan_en falls       before
=========  ========  ==================  ====================
tx_clk     0.904 ns  9.9 to 11.8 ns      12.2 ns
orx_clk    1.808 ns  19.9 to 23.5 ns     24.4 ns
=========  ========  ==================  ====================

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

A pattern runs at the ports as given in the following table. Times are
the least that the controllers need, and section 4 derives them.

====  ==========================================  =============================================
Step  At the ports                                scan_clk then stays low for at least
====  ==========================================  =============================================
1     test_occ_en set, scan_clk and scan_en low,  Four hclk cycles (10 ns)
      test_mode rises
2     scan_en rises                               Three orx_clk periods (5.4 ns)
3     scan_clk runs at 10 ns for 504 shifts, the  No wait
      length of the longest chain
4     scan_en falls                               13 periods of the slowest enabled fast clock
                                                  (23.5 ns with orx_clk)
5     scan_clk pulses for the hclk tree, if the   No wait
      pattern captures there
6     scan_en rises, and step 3 unloads this      Three orx_clk periods (5.4 ns)
      pattern while it loads the next
7     After the last pattern, test_mode falls     Four hclk cycles (10 ns)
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

The RTL needs scan_clk low for a time after each scan_en change, which the
specification does not state, and it gives the closed pulse window of
rule 3 a length. All timing requirements are given in the following
table.

=============================================  ====================  ==========================================
Requirement                                    Least value           Reason
=============================================  ====================  ==========================================
scan_clk low after test_mode changes           4 hclk cycles, 10 ns  The hclk mux switches after the third hclk
                                                                     edge that samples the change, up to three
                                                                     periods plus one for a late first stage
scan_clk low after scan_en changes             3 orx_clk periods,    A fast mux switches after the second edge
                                               5.4 ns                that samples scan_en. A free-running 10 ns
                                                                     scan_clk leaves only 5 ns, so the tester
                                                                     stops it. The benches allow 10 ns or more.
scan_en low in capture                         13 periods of the     The second pulse must leave the mux before
                                               slowest enabled fast  the select returns to scan_clk
                                               clock, 23.5 ns
scan_en after test_mode changes                4 cycles of the       The synchronized test_mode must settle
                                               slowest running       before scan_en moves
                                               clock
test_occ_en from the port                      904.22 ps (bit 0),    Bound by the constraints, hold cut
                                               1808.44 ps (bit 1)
=============================================  ====================  ==========================================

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

The sweep of section 5.3 counts these pulses on the routed netlist.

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

5 Gate-level results
====================

5.1 Runs
--------

The controllers were simulated on the routed top in two ways. ``make
occ-gate`` repeats the unit testbench's pulse checks at zero delay on the
whole routed netlist. ``make occ-sweep`` annotates the routed delays at SS
and at FF and walks the test_mode edge through one period of each clock in
5 ps steps (181 steps for tx_clk, 362 for orx_clk, 500 for hclk), keeping
the order of section 4.1. Each step enters test mode, shifts, captures with
test_occ_en equal to the step number modulo 4, leaves test mode and checks
func. Every edge at a mux output must follow a port edge by the path's
delay, and every phase must be at least 45% of the period of the clock
that it carries.

Both targets were run on three layouts, as given in the following table.

=====================  ===========================================  ========================================
Layout                 Netlists                                     Source of the figures
=====================  ===========================================  ========================================
Earlier layout         top netlist hash beginning c70579333ee5,     The run record "Clock controllers at
                       branch b7aeb6e61c85                          gate level"
TF4                    final netlists of runs TF4 and F5, written   Logs of both targets on TF4's layout,
                       with the DEFs that sign-off read             with no run record of their own
TF5                    final netlists of runs TF5 and F6, rebuilt   ``make signoff`` from a clean clone of
                       by the clean run of commit d394e4f           d394e4f (Bayamo-DPD, section 7.2)
=====================  ===========================================  ========================================

The earlier layout is not one of the runs of the runs table. Its record
gives the method, the fitting of the SDF files and the runtimes.

TF5 changed the scan_clk path to the three muxes, which is now one
``BUFx16f_ASAP7_75t_L`` port buffer that drives the muxes alone. Both
targets passed on TF5's layout in the clean run of ``make signoff`` from
commit d394e4f, which rebuilt the layout of runs TF5 and F6.

5.2 Zero-delay pulse checks
---------------------------

The checks of ``make occ-gate`` are given in the following table.

======================================================  ==============  ==============  ==============
Check                                                   Earlier layout  TF4             TF5
======================================================  ==============  ==============  ==============
Path delays found in func and shift                     pass            pass            pass
func mode carries the fast clocks                       pass            pass            pass
Two full-rate pulses per capture for each enable, none  pass            pass            pass
when disabled, scan_clk in shift
No phase under 45% over 60 random mode sequences        pass            pass            pass
Phases measured                                         11,958          11,958          11,958
Narrowest phase                                         50.00%          50.00%          50.00%
======================================================  ==============  ==============  ==============

5.3 Sweep with routed delays
----------------------------

Every step passed at both corners on both layouts. The delays from each
port to the mux output are given in the following table, in ps, rising and
falling.

===========  =======  =========  ========  =========  ========
Output       Layout   Own clock  scan_clk  Own clock  scan_clk
                      SS         SS        FF         FF
===========  =======  =========  ========  =========  ========
u_occ_tx     TF5      104, 105   63, 67    53, 53     36, 37
u_occ_orx    TF5      102, 102   68, 71    52, 51     38, 38
u_hclk_root  TF5      92, 92     63, 67    47, 45     36, 36
u_occ_tx     TF4      120, 119   120, 118  60, 61     60, 59
u_occ_orx    TF4      101, 102   162, 160  51, 51     80, 79
u_hclk_root  TF4      94, 95     112, 111  47, 47     56, 56
u_occ_tx     earlier  115, 114   138, 135  58, 57     68, 68
u_occ_orx    earlier  102, 101   135, 132  52, 50     67, 67
u_hclk_root  earlier  92, 94     130, 128  47, 46     64, 64
===========  =======  =========  ========  =========  ========

In TF4 the scan_clk path to the orx_clk mux was the longest at 162 ps at
SS; in TF5 the scan_clk paths take 63 to 71 ps at SS, less than each
mux's own clock path. The narrowest phases, in percent of the period of the clock that each
phase carries, are given in the following table.

===========  =======  =======  ======  =======  ======
Output       Layout   High SS  Low SS  High FF  Low FF
===========  =======  =======  ======  =======  ======
u_occ_tx     TF5      50.04    49.89   50.00    49.99
u_occ_orx    TF5      50.00    49.97   49.94    50.00
u_hclk_root  TF5      50.00    49.96   49.92    50.00
u_occ_tx     TF4      49.89    50.02   49.99    49.89
u_occ_orx    TF4      49.98    49.94   49.99    50.00
u_hclk_root  TF4      49.99    49.96   50.00    50.00
u_occ_tx     earlier  49.89    50.03   49.89    50.00
u_occ_orx    earlier  49.94    50.03   49.89    50.00
u_hclk_root  earlier  49.98    49.92   49.96    50.00
===========  =======  =======  ======  =======  ======

In TF5 the sweep measured 55,889 phases at u_occ_tx, 30,055 at u_occ_orx
and 18,605 at u_hclk_root at SS (TF4: 55,887, 30,061 and 18,607). Every narrowest phase lies within 0.11
points of 50%. On the earlier layout the record traced the narrowest
phases to the clocks' own duty cycle, moved by the difference between the
rising and the falling delay of a path, with no phase next to a gate or
mux switch closer. The edge crossed the sampling point of every
synchronizer, and the counts were the same on all three layouts, at both
corners and in all three sweeps. They are given in the following table.

===========  ==================================  ====================================
Output       Pulses passed after the entry edge  Cycles held back after the exit edge
===========  ==================================  ====================================
u_occ_tx     1 or 2                              1 or 2
u_occ_orx    1 or 2                              1 or 2
u_hclk_root  1 or 2                              2 or 3
===========  ==================================  ====================================

5.4 Fault runs
--------------

Each check was run on a bad input and failed, as given in the following
table for the TF4 layout. The earlier layout's record gives the same
counts, and also a hand-made run of finding S6 with the hclk mux select
taken from stage 2, which failed on every entry with a high phase of
14.1% of hclk at SS.

======================  ================================================  ============================================
Target                  Bad input                                         Result on TF4
======================  ================================================  ============================================
occ-gate-fault, count   A capture expected to give three pulses           1 passed, 3 failed
occ-gate-fault, order   scan_en drops 1 ns into a scan_clk high phase in  3 passed, 1 failed, 90 short phases, the
                        the first capture of each random sequence         narrowest a high phase of 24.52% of scan_clk
                                                                          at u_occ_tx
occ-sweep-fault         test_mode drops in shift with scan_clk running,   2 passed, 6 failed, every sweep at both
                        every other step, on the controllers' fan-in      corners
                        alone
======================  ================================================  ============================================

5.5 Not checked
---------------

* The first synchronizer stages take the old or the new value in the
  simulation. Their resolution time and failure rate are not simulated.
* The delays are those of the layout tool's extraction at each corner,
  without derates, crosstalk, jitter or the constraints' uncertainty.
* Only the offset to the swept clock is stepped. The other clocks run
  free, and their periods are whole picoseconds (904 and 1,808 ps).
* The pattern of section 3.3 has been run in the testbenches only.
