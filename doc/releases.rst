.. ---------------------------------------------------------------------------
.. releases.rst : release history of Bayamo-DPD
.. ---------------------------------------------------------------------------

==========================
Bayamo-DPD release notes
==========================

Bayamo-DPD is a trap and thermal compensator for one GaN Doherty transmit
chain in ASAP7, built as the top ``bayamo_dpd`` with the hardened partition
``dpd_branch`` placed twice. The base grade runs tx_clk at 904.22 ps, and
since release 1.3 the 1228.8 MHz grade (``dpd_branch_1229``,
``bayamo_dpd_1229``) runs it at 813.80 ps from the same RTL. Since release
1.5 the base grade's top is also laid out for a 1.2:1 slot
(``bayamo_dpd_b``, outline B). Each release is
tagged in the local repository, and its release runs are made in a clean
clone of its commit with an empty cache folder as ``build/`` and an empty
HOME. The sign-off lock item reads not applicable in such a clone, which has
no locked copy beside it, and passes in the project's folder. A few runs
of releases 1.0 to 1.2 were made at commits of work branches that this
repository's history does not keep (533fc21, 93f4354, 7bf6870, 8dc3563 and
28ed9a5, named in the commit messages of the time); their figures are
those that the records of the time give, and they cannot be rebuilt from
those commits. The releases are listed in the following table.

=======  ========  =======  ====================  ==========================================
Release  Commit    Tag      Release runs          Runs of record
=======  ========  =======  ====================  ==========================================
1.0      3044c62   v1.0     date not recorded     F6, TF5 (9dc7458)
1.1      60f6b11   v1.1     date not recorded     F7, TE1 (e25c324)
1.2      f0b517e   v1.2     date not recorded     F8, TE2 (3b7b255)
1.3      c666f81   v1.3     date not recorded     F9, TE3 (10bcd84) on F8's and TE2's
                                                  layouts, QF2, QT3 (d878f34, QT3 open)
1.3.1    91240e2   v1.3.1   date not recorded     F10, TE4, QF3, QT4 (2a23857) on the
                                                  layouts of F8, TE2, QF2 and QT3
1.4      a424e4b   v1.4     2026-12-24, 10:23 to  F12, QF5, QT6 (8583ff8), TE8 (8121721)
                            12:29 UTC
1.4.1    see 7.2   see 7.2  see 7.2               those of release 1.4
1.5      see 8.3   v1.5     see 8.3               those of release 1.4, and OB2 (c0f6acf)
1.6      1dc1c69   v1.6     2026-12-25, 17:47 to  F13, TE9 (5aedd3e), QF8, QT9 (855212f),
                            22:11 UTC             OB6 (b2f0044)
1.7      9461335   v1.7     2026-12-26, 07:29 to  F13, QF8 (release 1.6), TE11 (7f83d21),
                            12:20 UTC             QT10, OB7 (705eac7)
=======  ========  =======  ====================  ==========================================

1 Release 1.0
=============

Release 1.0 is commit 3044c62. It holds the RTL frozen at commit e6c3073,
the constraints of func, shift and capture, the layout flow and the views
that ``make handoff`` writes (GDS, both levels' netlists and SPEF at SS, TT
and FF, resolved constraints, the LEF abstract, the Liberty views and the
chain files). Its layout is that of runs F6 and TF5 (9dc7458), and the later
commits changed documents, records and one comment that rebuilt to the same
DEF.

1.1 Runs
--------

TF5 gave setup +82.3 ps, hold +11.7 ps, 77.5 mW at the workload, 155,597 um
of wire, a die of 19,450.1 um2, 29 of 30 mutants (19 of 20 control) and
98.8% and 96.5% coverage, and F6 setup +30.0 ps and hold +9.6 ps. ``make
signoff`` in a clean clone of d394e4f (9dc7458 with its chain files and
pictures) ended with exit 0 in 21 minutes. The release runs were made one
after another on eight threads, with the results given in the following
table (Bayamo-DPD release 1.0 record).

=========================================  ====  ======  ====================================================
Run                                        Exit  Time s  Result
=========================================  ====  ======  ====================================================
``make signoff``                           0     1,201   SIGNOFF PASS at both levels, every check passed
``make handoff``                           0     904     constraints 61, arcs 2, LEF 27 items passed
sign-off with ``--release``, dpd_branch    0     257     SIGNOFF PASS, 27 passed
sign-off with ``--release``, bayamo_dpd    0     526     SIGNOFF PASS, 29 passed
=========================================  ====  ======  ====================================================

The project checks were the feed points, the flush (4 and 16 chains),
flat timing (setup +30.0 ps, hold +11.6 ps), the controllers' pulse tests
and timed sweep (narrowest phase 49.89%), the four-state reset run and the
clock, chain and SLVT measurements. HEAD has no release 1.0 target. ``make
release-1.3.1-check`` (section 5.2) runs release 1.3.1's
``release-1.0-check``, which extracts 3044c62 with ``git archive``, runs its
``make gds-top``, hashes both DEFs against ``runs/release_1_0.sha256`` and
holds release 1.3.1's branch finish-stage DEF to release 1.0's. The GDS
files differ in their time stamps only. For the documents, benches and
hand-off, check out 3044c62.

1.2 Hand-off views
------------------

The hand-off held the layouts of runs TF5 and F6. Its resolved constraints
were compared with sign-off in 61 items, which all passed with a largest
difference of 0.001 ps. No constraint matched nothing, every loaded net was
annotated, and check_setup found no unconstrained endpoint, unclocked
register, loop or generated clock fault in any session. It listed only the
inputs bound by set_max_delay alone (hresetn, orx_rst_n, tx_rst_n,
test_occ_en[0:1]) and scan_clk in func, which the comparison accepts. The
worst slack of sign-off and of the resolved constraints in a fresh session
is given in the following table in ps (TF5), with the resolved figure in
parentheses where the two differ.

======  ==================  ============  ==================  ================
Corner  Setup, func         Setup, shift  Setup, capture      Hold, every mode
======  ==================  ============  ==================  ================
SS      82.318              374.135       82.318              34.996
TT      220.511 (220.512)   527.680       220.511 (220.512)   22.615
FF      286.150             614.966       286.394 (286.395)   11.686
======  ==================  ============  ==================  ================

``make handoff-check-fault`` failed as it must on the layout of TF5, with
func SS setup at -4.160 ps against sign-off's 82.318 ps (bound 2.0 ps) on
the sample input's path to ``u_tx_front.x1[2]``. Every SPEF of the hand-off
equalled sign-off's parasitics of its level and corner but for the
``*DATE`` line. The LEF check passed 27 of 27 items on TF5, with the
abstract and pins as in run TF4 and the edge straps at x = 186.5 um.

The top's Liberty model lay within 4.9 ps (setup) and 6.2 ps (hold) of flat
timing at the inputs at SS. The views were optimistic at the outputs of
both levels at SS, by 15.6 to 42.0 ps on the top's late clock-to-output
arcs and by up to 27.6 ps at the branch (section 2.2 gives every arc). The
writer puts the derates into the setup and hold arcs only, so every
clock-to-output and combinational arc was written at its nominal delay. The
views were also timed on the layout tool's own extraction, which gives the
branch 10.5% more capacitance than sign-off's and put the branch's input
arcs between 8.4 ps optimistic and 5.3 ps pessimistic. Read by the top's
sign-off with the top's derate counted again on the branch's cell, the
branch's views were between 11.0 ps optimistic and 14.3 ps pessimistic at
the outputs and up to 8.4 ps optimistic at the inputs.

Release 1.1 wrote the views with the derate scaling, sign-off's extraction
and the first guards, and the steps towards them were measured on the same
layout. With sign-off's extraction alone the branch's inputs came within
0.9 ps of flat timing, while its outputs stayed optimistic. With the derate
scaling as well, 136 of the branch's 138 early clock-to-output arcs were
still optimistic by up to 3.0 ps (1.2%), most at the state outputs that
feed the top's capture registers. The view sees the top's net there as a
load at its pin, and flat timing put the arrival at the top's first gate
2.3 ps later. At the top up to 1.7 ps remained on the setup arcs, 0.75 ps
on the late and about 0.6% on the early clock-to-output arcs, for causes
not traced at the time (the late arcs' cause is given in section 2.5). The
clock port's driving cell was already left out, and the clock tree's delay
arcs were not changed.

``make handoff`` printed warnings of overridden recipes, since its check
target named ``handoff.mk`` twice, which was corrected after the release.
Its jobs are single-threaded, so it took 15 minutes serially and is run
with ``-j4``.

1.3 Integration
---------------

The integration notes of release 1.0 took their figures from run TF5 with
F6. The latency from each clock port to the sinks of its tree is given in
the following table in ps (TF5, rising edge, with the constraints' 5%
derate). The mean is over the top's registers, the latest flop includes the
flops of both branches, and the insertion is the latest sink of all. Every
insertion on the tx_clk and orx_clk trees ends on a memory clock pin and
rests on the typical-only memory views, so it is an estimate. Capture
repeats func on the tx_clk and orx_clk trees and shift on the hclk tree.

=======  ======  ========  =============  ========  =====  ===========  =========
Mode     Corner  Port      Tree clock     Earliest  Mean   Latest flop  Insertion
=======  ======  ========  =============  ========  =====  ===========  =========
func     SS      tx_clk    tx_clk_occ     253.4     280.7  309.4        320.9
func     SS      orx_clk   orx_clk_occ    231.2     260.7  288.1        297.7
func     SS      hclk      hclk_root      157.8     175.1  192.2        192.2
func     FF      tx_clk    tx_clk_occ     142.2     159.1  175.0        180.9
func     FF      orx_clk   orx_clk_occ    125.2     146.3  161.2        163.5
func     FF      hclk      hclk_root      89.2      98.1   107.4        107.4
shift    SS      scan_clk  scan_clk_tx    215.1     239.4  265.1        276.7
shift    SS      scan_clk  scan_clk_orx   199.2     226.1  250.9        260.5
shift    SS      scan_clk  scan_clk_hclk  132.1     146.5  160.8        160.8
shift    FF      scan_clk  scan_clk_tx    125.5     141.6  156.5        162.4
shift    FF      scan_clk  scan_clk_orx   112.0     132.4  146.6        148.9
shift    FF      scan_clk  scan_clk_hclk  79.0      86.9   95.3         95.3
=======  ======  ========  =============  ========  =====  ===========  =========

The project's clock measurement covers SS and FF only. Sign-off's clock
check of the same layout, over a slightly different register set, gave the
mean arrivals at TT of the following table in ps (TF5), and at SS 283.3 ps
for tx_clk_occ, 263.1 ps for orx_clk_occ and 175.9 ps for hclk_root.

=============  ==============  =======
Tree clock     Modes           Mean TT
=============  ==============  =======
tx_clk_occ     func, capture   205.0
orx_clk_occ    func, capture   189.3
hclk_root      func            126.0
scan_clk_tx    shift           177.9
scan_clk_orx   shift           167.3
scan_clk_hclk  shift, capture  108.6
=============  ==============  =======

The controllers' own registers, clocked from the port ahead of the tree,
saw tx_clk at 269.8 to 306.3 ps, orx_clk at 246.4 to 280.8 ps and hclk at
164.6 to 189.0 ps after the port at SS. The project's clock check passed
the 350 ps cap on TF5, and the tx_clk mean of 280.7 ps at SS left 69.3 ps
of SoC tree ahead of the tx_clk pin. The port registers lay within 11.4 ps
of their tree's mean in every mode at SS and FF, and sign-off measured at
most 4.4 ps of port skew. In TF5 the scan_clk port buffer is one
``BUFx16f_ASAP7_75t_L`` that drives the three clock muxes alone. It brought
the orx_clk tree's shift insertion to 260.5 ps at SS, against 355.6 ps in
run TF4, which exceeded the cap.

The static drop at SS is given in the following table. Every figure is an
estimate, because it follows the power of the memories.

==========  =====  ================  ================  ===============================  =========
Level       Limit  VDD               VSS               Worst point                      Run
==========  =====  ================  ================  ===============================  =========
bayamo_dpd  2%     1.57%, 9.88 mV    1.45%, 9.12 mV    at u_branch_main, (136.8, 78.4)  TF5
dpd_branch  1%     0.91%, 5.76 mV    0.83%, 5.25 mV    at its gain table, (8.3, 28.3)   F6
Together    3%     2.48%, 15.64 mV   2.28%, 14.37 mV   sum of the two worst points      TF5 + F6
==========  =====  ================  ================  ===============================  =========

The drop was analysed for TF5's workload power of 77.5 mW at SS, itself an
estimate. The macros took 72.2 mW of it, 22.1 mW in each branch (F6, of
which its tables took 17.2 mW) and the rest in the top's five memories. TF5
had the feed points (340 VDD and 345 VSS) and the signal pins that release
1.4 keeps (Bayamo-DPD integration notes, sections 4.3 and 5.2). Signal wire
on M7 over the block came to 5,107 um, and M7 metal other than the straps
covered 0.8% of the die. The testbench's workload run measured at most
3,388 orx_clk cycles from the COMMAND write to the STATUS read that shows
DONE, against the 4,096 of the specification (TF5). The ID register reads
0x42440001.

1.4 Testbench
-------------

When the testbench's LAG check was made exact, the workload run failed it
at all three adaptations, as given in the following table.

===  ===========  =======  ==========  ===========  =======  ====
K    Cycle        s0       OBS_OFFSET  First beat   L        LAG
===  ===========  =======  ==========  ===========  =======  ====
0    74,887       2,464    7           1,245        8        10
1    129,149      56,736   5           28,379       12       14
2    181,361      108,960  9           54,495       4        6
===  ===========  =======  ==========  ===========  =======  ====

The first beat is the one that the RTL writes to observation word 0. Both
master copies matched the case after every adaptation, so the aligned pairs
were right and only the start of the observation capture differed by one
beat. The case generator took the first counted beat to be s0 / 2 + 7
(``CAPTURE_SYNC_BEATS = 7``), and its L records followed from that. In the
RTL, cap_started rises in tx_capture at the tx_clk edge eight cycles after
the cycle of s0. In the testbench that edge is also an orx_clk rising edge,
so the engine's first synchronizer flop takes it one orx_clk edge later and
the observation capture counts from beat s0 / 2 + 6. The RTL then finds the
true lag of that start, and the specification allows either start
(Bayamo-DPD trap and thermal compensator specification, section 8.3). With
the case's OBS_OFFSET writes raised by one (8, 6 and 10), STATUS showed LAG
8, 12 and 4 and both master copies still matched. The fault was the
generator's constant, and the RTL was not changed. The generator now takes
``CAPTURE_SYNC_BEATS = 6`` for the testbench's clock phases and raises its
workload offsets by one, because the second lag would otherwise be 14 and
the one-beat spread that the generator checks would reach lag 16. Commit
e581370 wrote the case again, and the workload run passed with the exact
check at the top and at the branch.

1.5 Scan chains and controllers
-------------------------------

Release 1.0's chain files came from runs F6 and TF5, each the flow's own
chain file of its layout with one comment line added at its head. The
branch's four segments held 471, 470, 471 and 470 flops, with one lockup
latch in segment 3, as in release 1.4. The top had 16 chains, and chains 0
to 7 ran from ``scan_in[k]`` through 33 or 34 top tx_clk flops into a branch
segment, stitched as the hand-off views describe (Bayamo-DPD hand-off
views, section 6). Release 1.1's chains, with the 13 flops of its patch,
are given in section 2.4.

The top netlist of TF5 held 35 flops without scan. They were the 22
registers of ``u_occ_tx`` and ``u_occ_orx`` and the three stages of
``u_hclk_root`` (DFFHQNx1_ASAP7_75t_R), and the first two stages of the
three reset synchronizers and the four flag synchronizer stages of the
foreign resets (DFFASRHQNx1_ASAP7_75t_R). The branch had none.

The shift mean arrivals of TF5 are those of section 1.3's latency table.
In shift, TF5's worst setup slack was +374.1 ps at SS and its worst
hold slack +35.0 ps at SS and +11.7 ps at FF, over every shift path, lockup
latch and scan port of the top with each branch taken from its timing
views. F6 timed the branch's own shift paths on scan_clk at 10 ns, with a
worst setup slack of +4410.3 ps at SS and a worst hold slack of +34.3 ps at
SS and +9.6 ps at FF. The top's shift constraints cut the hold check on
paths from another tree into the D pin of a scan flop, so TF5 needed none
of the 1,184 shift hold buffers of run TF4, which had no such cut.

The flush took TF5's final top netlist with F6's final branch netlist in
both branch instances, and F6's netlist alone for the branch, each written
in the final stage that wrote the DEF that sign-off read. The fast clocks
ran free at 1105.92 and 552.96 MHz and hclk at 400 MHz at the top. The
results are given in the following table.

==========  ===  ======  ==============  ==========
Level       Run  Shifts  Chains passed   Scan flops
==========  ===  ======  ==============  ==========
bayamo_dpd  TF5  1,060   16 of 16        8,059
dpd_branch  F6   992     4 of 4          1,882
==========  ===  ======  ==============  ==========

Each scan flop was found on one chain and listed once.
``make flush-branch-fault`` leaves one flop of segment 1 out of a copy of
the branch chain file and makes the header match. It was run on the branch
netlist of run F5 and not repeated on F6, and failed as it must (3 passed, 2
failed), with the flop on no chain and scan_out[1] unknown after 469 shifts.
The pattern at the ports ran scan_clk for 504 shifts, the length of TF5's
longest chain.

``make occ-gate`` and ``make occ-sweep`` were run on the three layouts
given in the following table.

=======  ==============================================  ========================================
Layout   Netlists                                        Source of the figures
=======  ==============================================  ========================================
earlier  top netlist hash beginning c70579333ee5,        run record "Clock controllers at gate
         branch b7aeb6e61c85                             level"
TF4      final netlists of TF4 and F5, written with the  logs of both targets, with no run record
         DEFs that sign-off read                         of their own
TF5      final netlists of TF5 and F6, rebuilt by the    ``make signoff`` in that clone
         clean clone of d394e4f
=======  ==============================================  ========================================

The earlier layout is no run of the runs table, and its record gives the
method, the fitting of the SDF files and the runtimes. TF5 replaced the
earlier scan_clk path to the three muxes by the port buffer of section 1.3,
and both targets passed on its layout. The zero-delay checks of ``make
occ-gate`` passed on all three layouts, with path delays found in func and
shift, func mode carrying the fast clocks, two full-rate pulses per capture
for each enable and none when disabled, and no phase under 45% over 60
random mode sequences. Each measured 11,958 phases, the narrowest at 50.00%.

Every step of the sweep passed at both corners on all three layouts. The
delays from each port to the mux output (rising, falling, in ps) and the
narrowest phases, in percent of the period of the clock that each phase
carries, are given in the following table.

===========  =======  ========  ========  ========  ========  =====  =====  =====  =====
Output       Layout   Own, SS   Scan, SS  Own, FF   Scan, FF  High   Low    High   Low
                                                              SS     SS     FF     FF
===========  =======  ========  ========  ========  ========  =====  =====  =====  =====
u_occ_tx     TF5      104, 105  63, 67    53, 53    36, 37    50.04  49.89  50.00  49.99
u_occ_orx    TF5      102, 102  68, 71    52, 51    38, 38    50.00  49.97  49.94  50.00
u_hclk_root  TF5      92, 92    63, 67    47, 45    36, 36    50.00  49.96  49.92  50.00
u_occ_tx     TF4      120, 119  120, 118  60, 61    60, 59    49.89  50.02  49.99  49.89
u_occ_orx    TF4      101, 102  162, 160  51, 51    80, 79    49.98  49.94  49.99  50.00
u_hclk_root  TF4      94, 95    112, 111  47, 47    56, 56    49.99  49.96  50.00  50.00
u_occ_tx     earlier  115, 114  138, 135  58, 57    68, 68    49.89  50.03  49.89  50.00
u_occ_orx    earlier  102, 101  135, 132  52, 50    67, 67    49.94  50.03  49.89  50.00
u_hclk_root  earlier  92, 94    130, 128  47, 46    64, 64    49.98  49.92  49.96  50.00
===========  =======  ========  ========  ========  ========  =====  =====  =====  =====

In TF4 the scan_clk path to the orx_clk mux was the longest at 162 ps at
SS, and in TF5 the scan_clk paths took 63 to 71 ps at SS, less than each
mux's own clock path. At SS TF5's sweep measured 55,889 phases at
``u_occ_tx``, 30,055 at ``u_occ_orx`` and 18,605 at ``u_hclk_root`` (TF4
55,887, 30,061 and 18,607). Every narrowest phase lay within 0.11 points of
50%. On the earlier layout the record traced the narrowest phases to the
clocks' own duty cycle, moved by the difference between a path's rising and
falling delay, with no phase next to a gate or mux switch closer. The
pulses passed after the entry edge and the cycles held back after the exit
edge were the same on all three layouts (1 or 2 at the fast controllers, 1
or 2 and 2 or 3 at the hclk root).

Each check was fed a bad input and failed on the TF4 layout, as given in
the following table. The earlier layout's record gives the same counts, and
also a hand-made run of finding S6 with the hclk mux select taken from
stage 2, which failed on every entry with a high phase of 14.1% of hclk at
SS.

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

1.6 Open items and known weaknesses
-----------------------------------

Nothing was open at sign-off. The known weaknesses were these:

* The engine had no observation time-out, and a tx_clk reset in an update
  could leave a bin partly updated. Closed in release 1.1 by bench runs
  timeout and abort_point, which fail on release 1.0.
* The specification's sections 5.3 and 7.2 differed on a command after a
  tx_clk reset. Closed in release 1.1 (run reset_tx checks one outcome).
* scan_en was untimed as a signal. Closed in release 1.1 by ``make
  scan-en-timing``, with TT added in release 1.2.
* The views' output arcs were optimistic. Closed in release 1.1 by the
  hand-off arcs check (every arc above flat timing within 10 ps).
* Mutants 3 and 98 survive at the top. Engine proofs gave no answer within
  900 and 1,800 s, and no killing port sequence was found. Open at 1.4.
* The bench counts the controllers' pulses by fixed internal depths (seven
  orx_clk edges for a window access, the third for a command), and shift
  with scan_clk running is not judged at RTL. Open at release 1.4.
* The four-state run judges the control outputs from the eighth cycle, so it
  fails when hresetn or tx_rst_n is never asserted, and it cannot show a
  missing orx_rst_n. Open at release 1.4.
* APPLYING reads 1 out of reset until the first shadow reload, as the
  interface specifies. Unchanged at release 1.4.
* Shift's hold cut into the scan flops' D pins rests on scan_en holding SI,
  so a tester that drops scan_en in a shift meets untimed paths. Open at 1.4.
* scan_clk must stay low for three orx_clk periods after a scan_en change,
  and scan_en low for 13 periods of the slowest fast clock in capture
  (specification, section 4.3). The block does not enforce it. Open at 1.4.
* Each layout run turns off the layout tool's count of gate inputs with one
  source as switching together (F6, TF5). Why it doubled under
  capture's case analysis was not traced. Open at release 1.4.

2 Release 1.1
=============

Release 1.1 is commit 60f6b11. The RTL freeze was lifted for the adaptation
engine and the register block (design review, findings R-a to R-c) in
commit 24c8891. STATUS bit 12 is TIMEOUT (W1C), set after 1,024 orx_clk
cycles without an observation beat, irq follows DONE, ABORTED or TIMEOUT, and
ID reads 0x42440002 (release 1.0 0x42440001). After a tx_clk reset in the
update the launched samples finish their bins, within 18 orx_clk cycles
(specification, section 8.4), and a command after a tx_clk reset follows one
rule. The branch is release 1.0's, frozen in every item.

Run TE1 patches release 1.0's routed top, rebuilt from its commit
(Bayamo-DPD top, release 1.1 patch record). ``scripts/eco_patch.py`` finds
the changed endpoints by random simulation (621 of 5,569) and copies their
new cones, and the equivalence checker proves the result register by
register. Round one forced 91 endpoints that the simulation had passed, and
round two proved the patch. It added 1,290 cells (131 by the mode repairs),
removed 989, moved none and routed 3,894 nets again against a bound of
5,434. Sign-off found two faults of the first patches, which were mended.
Bracketed register names left 37 nets open to extraction, and the
simulation missed the ID word, which is why the proof round was added. The
scan_en rise after capture had reached the nearest SE pins up to 1,025 ps
before the last capture pulse, because the synchronizers hung at the end of
a 19-buffer chain. They now take scan_en from a buffer beside the port
buffer, six buffers delay the SE tree, and the rise comes +143.1 ps (SS) and
+67.8 ps (FF) after the last pulse.

2.1 Runs
--------

F7 and TE1 end on SIGNOFF PASS. F7 judges release 1.0's branch with release
1.1's RTL in the bench. TE1 gives setup +40.6 ps on the alignment unit's
sum accumulation (``u_align.x_env_7[1]`` to ``u_align.sums[10][15]``, now
ending on patch gates), hold +13.7 ps, 77.5 mW, 163,065 um of wire, 30 of 30
mutants (18 of 20 control) and 98.8% and 96.6% coverage. The release runs
gave the results in the following table (Bayamo-DPD release 1.1 record).

=========================================  ====  ======  ====================================================
Run                                        Exit  Time s  Result
=========================================  ====  ======  ====================================================
``make signoff``                           0     1,873   SIGNOFF PASS at both levels, every check passed
``make -j4 handoff``                       2     1       stopped (section 2.2)
``make handoff``, serial                   0     1,912   61, 36 and 27 items passed
sign-off with ``--release``, dpd_branch    0     260     SIGNOFF PASS, 29 passed
sign-off with ``--release``, bayamo_dpd    0     629     SIGNOFF PASS, 30 passed
=========================================  ====  ======  ====================================================

The frozen and record items passed, and ``make signoff`` ran release 1.0's
rebuild, the patch proof and scan_en timing (108 of 108). CI passed 11 steps
in 6 minutes 15 seconds at 02579aa and 6 minutes 19 seconds at 8cdac83.
Release 1.1's layouts are release 1.3.1's finish-stage DEFs before the
spares, and ``make release-1.3.1-check`` (section 5.2) runs release 1.3.1's
``release-1.1-check`` against ``runs/release_1_1.sha256`` (F7, TE1). For the
documents, benches and hand-off, check out 60f6b11.

2.2 Hand-off views
------------------

The views now carry the constraints' derate and sign-off's parasitics, so
the SoC no longer derates them. They scale each output's delay arcs by its
measured derate, are timed on sign-off's extraction and carry the first
guards (Bayamo-DPD hand-off views, sections 4.1 and 4.2), and the check of
the views against flat timing came with them. Its first figures came from
``make -j4 handoff-check`` with the scripts of commit 93f4354 on release
1.0's build, with the layout unchanged. The views were written there by the
commands of the views rule run by hand at each level, because make would
have rebuilt the frozen top once the branch's views changed. The check
passed 36 of 36 items, and the constraints and LEF checks passed 61 and 27
as in release 1.0. The differences of release 1.0's views and of release
1.1's on the layout of runs TF5 and F6 are given in the following table in
ps, as flat slack less the view's, least and most over the pins.

=============================  ==============  ==============  ==============  ============  ============  ============
Level and arc                  1.0, SS         1.0, TT         1.0, FF         1.1, SS       1.1, TT       1.1, FF
=============================  ==============  ==============  ==============  ============  ============  ============
Top, setup                     -4.9 to +4.8    -3.5 to +2.9    -3.1 to +1.9    +0.3 to +1.8  +0.9 to +2.0  +1.0 to +2.2
Top, hold                      -6.2 to +0.6    -3.4 to +1.3    -2.0 to +1.6    +1.8 to +3.0  +2.6 to +3.6  +2.9 to +3.8
Top, late clock to output      -42.0 to -15.6  -28.2 to -10.5  -21.1 to -7.8   +0.2 to +3.4  +0.5 to +2.9  +0.6 to +3.0
Top, early clock to output     -41.3 to -15.9  -27.6 to -10.6  -20.1 to -8.0   +0.6 to +6.6  +0.3 to +4.6  +0.1 to +3.2
Top, combinational, late       -10.9 to -10.4  -7.4 to -7.0    -5.4 to -5.1    +1.1 to +1.2  +0.7 to +0.7  +0.5 to +0.5
Top, combinational, early      -12.1 to -11.0  -8.0 to -7.5    -5.9 to -5.5    +1.2 to +1.4  +0.8 to +0.8  +0.6 to +0.6
Branch, setup                  -8.4 to +5.3    -5.6 to +3.6    -3.4 to +2.4    +0.1 to +1.2  +0.4 to +1.2  +0.6 to +1.1
Branch, hold                   -3.7 to +6.6    -2.5 to +4.7    -1.6 to +3.3    +0.8 to +2.1  +0.9 to +1.9  +0.9 to +1.6
Branch, late clock to output   -18.4 to -4.3   -13.1 to -3.9   -10.1 to -3.4   +0.3 to +4.7  +0.3 to +2.9  +0.1 to +1.8
Branch, early clock to output  -27.6 to -12.5  -19.6 to -8.6   -14.4 to -6.3   +0.7 to +5.0  +0.7 to +3.5  +0.8 to +2.6
=============================  ==============  ==============  ==============  ============  ============  ============

The top's ``htrans[0]`` drives nothing and was the one top input without a
path, and the branch's scan_en and test_mode, held by case analysis, had
none in either copy. A sign-off run of the timing group on TF5's layout
with the branch's new views gave the same worst setup and hold slack as TF5
in every mode and corner. The worst slack through the branch's pins in
func, read by a one-off copy of the check's session with the top's derate
left on the branch's cell, moved as given in the following table in ps.

======  =====  ===========  =================  =========
Corner  Check  Flat timing  Release 1.0 views  New views
======  =====  ===========  =================  =========
SS      setup  231.0        229.9              209.8
SS      hold   126.5        128.0              113.7
FF      setup  423.2        422.8              412.3
FF      hold   57.6         58.0               50.5
======  =====  ===========  =================  =========

Release 1.1 also added a fixed 4.5 ps to the top's late arcs, for
``hrdata[2]`` to ``hrdata[11]``, whose residual on the patched top of run
TE1 was not yet explained, and raised the check's margin (``ARCS_MARGIN``)
from 7 ps to 10 ps with it. On TE1, with the top's late guard of 0.3% and
4.5 ps, ``make -j4 handoff`` passed 36 of 36, and the arcs lay 0.1 to 7.9
ps above flat timing. The top's late arcs on TE1 are given beside release
1.2's in section 3.2, and every other figure, the branch's among them, was
as in the table above.

The first ``make -j4 handoff`` of the release runs stopped within a second,
because it copied the top's LEF before the views rule wrote it. Commit
02579aa, after the release, builds the views first, and the same clone then
passed at b3e6264 (667 s).

2.3 Integration and testbench
-----------------------------

Software tells release 1.1's register map from release 1.0's by the ID
(0x42440002 against 0x42440001) and sees STATUS.TIMEOUT and the new irq
rule. Sign-off run TE1 measured the same 3,388 orx_clk cycles of adaptation
as TF5. The bench gained runs timeout (beats stopped in the OBS_OFFSET
skip, mid-capture and one short) and abort_point (a tx_clk reset swept over
30 orx_clk edges), reset_tx checks one outcome, and every run checks the
new ID and takes TIMEOUT as a flag beside DONE and ABORTED. An earlier
version of abort_point (phase A) used the decisions' bound of 24 cycles,
with the time-out's 6 orx_clk and 4 hclk periods for the crossing. The run
checks 21 orx_clk periods plus 6 hclk periods (testbench notes, section
1.9).

Every testbench run was made on the 1.0 RTL (commit 6c4373f). Each
failed on the ID, which reads 0x42440001 there, and the other failures are
given in the following table.

===========  ==================================================================
Run          Failures beyond the ID
===========  ==================================================================
timeout      Command 1 stays busy until the beats resume and then ends DONE
             (STATUS 0x0000097A) and switches banks, so the outputs and
             master copies differ from then on. Commands 2 and 3 end DONE in
             the same way (0x0000045A, and 0x000004EA after the orx_clk reset
             at the answer)
abort_point  10 of the 30 points, those that fall in a sample's write-back,
             leave the sample's bin in both branches with some words updated
             and some not, so no number of samples fits. The other points
             end ABORTED on a whole number of samples (3 to 6)
reset_tx     None. The publish with a reset released before the first orx_clk
             edge after its write ends DONE (STATUS 0x0000005A, bank 0)
===========  ==================================================================

The failures of timeout and abort_point are the reasons R-a and R-b for
release 1.1, and the 1.0 RTL already gives reset_tx the outcome that the
release fixes. With the release 1.1 RTL merged (commit 8dc3563) every run
passed, with the figures of the new runs given in the following table.

===========  ====================================  ===========================================
Run          Figure                                Value
===========  ====================================  ===========================================
timeout      BUSY clear read after the last beat   1,034 to 1,035 orx_clk cycles (commands 1
                                                   to 3)
timeout      STATUS after each time-out            0x00001458 (TIMEOUT, LAG 4, bank 0, tables
                                                   valid, both domains ready)
abort_point  Update samples after the abort        4 to 8 over the 30 points, rising by one
                                                   every 9 points
abort_point  Last BUSY read after the reset        at most 49.4 ns after the reset was seen,
                                                   against 53.0 ns
reset_tx     Publish with a reset at its write     DONE, STATUS 0x0000005A
===========  ====================================  ===========================================

Every point of abort_point ended on a whole number of samples, each one
more than on the 1.0 RTL, the sample that was in flight when the reset was
seen. The publish after a short tx_clk reset at its write ended on bank 0
on both RTLs. The eleven runs of sign-off's bench check took 8.0 s in all
at 7bf6870 (abort_point 4.0 s, timeout 1.2 s, workload 0.8 s), and up to
14.7 s in an earlier run with a load average near 10. At that commit the
bench check took 38 s with its build, coverage 41 s and mutants 171 s, and
sign-off's lock, design and bench checks of dpd_branch, which run the
workload run through the top, passed. CI runs the new runs through
sign-off's bench check, which reads them from design.json.

2.4 Scan chains
---------------

Release 1.1's top chain file came from the layout of run TE1 and its branch
file from run F6, which F7 kept unchanged. TE1's chains were those of TF5
with the 13 flops that the patch added, each placed after the nearest flop
of its clock in that flop's chain, so chains 12, 13 and 15 took 1, 11 and 1
flops. The top's chains in TE1 are given in the following table, the
lockup column counting a branch segment's own latch.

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

The longest chain held 514 flops and the shortest 503, a spread of 2.2%
against the 10% that the specification allows. No chain of TE1 and F6 had
an inversion between its cells other than the flops' own, so the chains of
504 flops had parity 0 and those of 503 parity 1. Chain 8 held its tx_clk
flops at positions 0 to 452, the lockup latch at 453 and the orx_clk flops
at 454 to 503. In chain 0 the segment input followed 33 flops and had
inversion 1, so the branch's position 0 (inversion 0) appeared at the top's
position 33 with inversion 1.

2.5 Open items and known weaknesses
-----------------------------------

* The second mutant draw caught 25 of 30 at 634b648, unanalysed. Closed in
  release 1.2 by run scale (27 of 30, 18 of 20). Mutant 13 is proved, and 5,
  11, 97 and 103 are equivalent by reasoning only (proofs of 5 and 103 gave
  no answer in 710 and 834 s, none was run for 11, and 97 cannot be proved
  with free inputs). Open at release 1.4.
* The interface's time-out bound differed from the RTL's, and scan_en was
  not timed at TT. Both closed in release 1.2 (run timeout, 162 of 162).
* The top's late arcs carried a fixed 4.5 ps guard. Closed in release 1.2,
  which traced it to the reconvergence credit in the views' derate factors.
* The patch's cells are placed without timing, and the alignment sum lost
  100 ps. The grade's top is laid out afresh from release 1.3 (QT3, +95.1
  ps) and the base top from release 1.4 (TE8, +99.3 ps).
* The patch's unchanged endpoints rest on its proof and on sign-off's
  equivalence check together. No longer applies from release 1.4.
* Sign-off refuses a frozen start equal to the final layout, so F7 started
  from release 1.0's DEF written again by OpenROAD, which drops the
  blockages' EXCEPTPGNET flag. Release 1.4 freezes nothing.
* The top's late arcs are up to 0.8 ps short without their 0.3% share, since
  a Liberty pin cannot show the hclk driver its extracted net, and the early
  arcs (0.6%) and setup checks (1.7 ps) were not traced. The top's sign-off
  counts the derate twice on the branch's output arcs (5% pessimistic).
  Listed open at release 1.4.
* scan_en is timed by a project check, not a sign-off mode, with zero skew
  from the tester, equal source latencies and 200 ps at the branch boundary
  assumed. Open at release 1.4.

3 Release 1.2
=============

Release 1.2 is commit f0b517e, with release 1.1's RTL. It adds spare cells,
so that a fix after tape-out can be made in metal only, and ``make
metal-eco``, which maps a changed RTL onto them without adding, removing or
moving a cell. At commit c5251fd 20 clusters of 20 cells went into the
routed branch (400 cells, 2.15% of the cell area) and 46 into the top (920
cells, 2.35%), each cluster with two INV, two NAND2 and two NOR2 and one each
of BUF, BUF4, DLY1, DLY4, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, AO22, DFF,
TIELO and TIEHI. Only their tie nets were routed, on M2 and M3 (Bayamo-DPD
spare cells, release 1.2 record). The spare lists go with the views. The
views' derate factors drop the reconvergence credit, and the interface
gives the RTL's time-out bounds (1,024 orx_clk plus 3 hclk periods to irq,
1,027 plus 6 to BUSY clear).

3.1 Runs
--------

F8 and TE2 (3b7b255) end on SIGNOFF PASS with 29 and 30 items, frozen in 17
of 17 items against release 1.1. Slack moved by 0.014 ps at most (TE2 setup
+40.6 ps, 77.478 mW, F8 +30.0 ps, 22.105 mW). The checks at e30798c gave
scan_en 162 of 162 (rise hold +143.1, +98.3 and +67.8 ps at SS, TT and FF)
and insertion within 0.1 ps of release 1.1's. Run ET1 (4db1bc8) laid the
trial change of ``eco/trial`` (CTRL.DONE_IRQ_OFF and ID revision 3) onto
TE2's spares (Bayamo-DPD metal-only ECO trial record). It changed 4 of
5,546 endpoints, took 9 spares, routed 30 nets again (31 by sign-off, bound
124), met setup +574.0 ps and hold +18.2 ps on the touched paths and ended
on SIGNOFF PASS with 30 items under its own configuration. It is not
released. The release runs, with ``make -j4
handoff`` beside the branch's release sign-off, gave the results in the
following table (Bayamo-DPD release 1.2 record).

=========================================  ====  ======  ====================================================
Run                                        Exit  Time s  Result
=========================================  ====  ======  ====================================================
``make signoff``                           0     2,492   SIGNOFF PASS at both levels, every check passed
``make -j4 handoff``                       0     740     70, 36 and 27 items passed
sign-off with ``--release``, dpd_branch    0     303     SIGNOFF PASS, 29 passed
sign-off with ``--release``, bayamo_dpd    0     667     SIGNOFF PASS, 30 passed
=========================================  ====  ======  ====================================================

The clone's DEF and GDS equal F8's and TE2's byte for byte, and the frozen
and record items passed. The spare distance check was not run in the clone.
CI passed 11 steps in 471 s. Release 1.2's layouts are release 1.3.1's base
grade, which ``make release-1.3.1-check`` (section 5.2) hashes against
``runs/release_1_2.sha256`` (F8, TE2). ``make constraints-base-check``, in
``make signoff``, still reads the base grade's constraints back beside
f0b517e's. The rebuild from release 1.2's own commit is a target of release
1.3.1's tree, last run at 70feb28 (section 4.1).

3.2 Hand-off views
------------------

Release 1.2 measures the derate factors with the clock reconvergence credit
turned off (Bayamo-DPD hand-off views, section 4.3) and drops release 1.1's
fixed 4.5 ps, because the cause of the residual at ``hrdata[2]`` to
``hrdata[11]`` was found in the factors. ``make -j4 THREADS=1 handoff`` at
commit 533fc21 (2026-12-23), on copies of the layouts of runs F7 and TE1,
passed 61, 36 and 27 items in 780 s. Make wrote both levels' views again
and ran the top's patch, repairs and finish stages again, because the patch
stage took the branch's views stamp, which hashes the views scripts. The
rebuilt top had the DEF, GDS and netlist of TE1, and the branch's views came
out byte for byte as before. The top's late arcs on TE1 moved as given in
the following table in ps, flat slack less the view's. The middle column is
the release 1.1 flow with the 4.5 ps set to 0, written and checked by hand
with the same scripts and flat sessions. Every other figure, the branch's
among them, is that of release 1.1 on TE1.

======  ======================  ===============  ===============  ===============
Corner  Arc                     Release 1.1      Without 4.5 ps   Release 1.2
======  ======================  ===============  ===============  ===============
SS      late clock to output    +0.46 to +7.86   -4.04 to +3.36   +0.22 to +3.36
SS      combinational, late     +5.64 to +5.75   +1.14 to +1.25   +1.14 to +1.25
TT      late clock to output    +3.47 to +7.49   -1.03 to +2.99   +0.51 to +2.99
TT      combinational, late     +5.16 to +5.36   +0.66 to +0.86   +0.66 to +0.86
FF      late clock to output    +5.13 to +7.51   +0.63 to +3.01   +0.63 to +3.01
FF      combinational, late     +5.01 to +5.03   +0.51 to +0.53   +0.51 to +0.53
======  ======================  ===============  ===============  ===============

No arc was optimistic. Over both levels the arcs lay 0.10 to 6.60 ps above
flat timing, against 0.10 to 7.86 ps in release 1.1, and ``hrdata[2]`` to
``hrdata[11]`` lay +2.46 to +3.24 ps at SS. The largest pessimism was on the
top's ``scan_out[7]`` at SS for hold (6.6 ps), where the branch's early guard
and the top's both apply, and on the branch's ``therm_state[4]`` and
``scan_out[3]`` (4.7 and 5.0 ps). The least was on the branch's
``scan_in[0]`` (0.1 ps) and, at the top, on the late arc of
``scan_out[15]`` (+0.22 ps) and the setup arcs of the sample inputs (0.3
ps), all at SS.

From release 1.2 the top holds 46 spare flip-flops whose clock pins are
tied. check_setup reports their CLK pins as unclocked registers and their D
pins as unconstrained endpoints, and the comparison accepts both findings
only on cells of the top's spare list. ``make handoff-unclocked-fault`` cuts
the clock pin of a chain flop in a copy of the netlist and fails as it must.
In the release clone, on F8 and TE2, the hand-off passed 70, 36 and 27
items, with unclocked registers at the 46 listed spare flip-flops alone and
the arcs 0.1 to 6.6 ps above flat timing.

The check of the views against flat timing also fails a fast view with the
slow delays. The top's SS view read as its FF view, by hand with the
check's scripts and flat sessions, failed 6 of the 7 items at FF, with
early clock-to-output arcs up to 266.9 ps optimistic and late ones up to
506.3 ps pessimistic. With the views of 533fc21, ``make handoff-arcs-fault``
failed as it must on its one optimistic arc, ``hrdata[19]`` at SS, whose
flat slack of 1462.86 ps against the view's 1554.58 ps put the row's 117
pins at -91.72 to +3.36 ps, with none over 10.0 ps.

3.3 Integration, scan chains and testbench
------------------------------------------

A fix in metal only is made as the integration notes describe. Revision 3
of the trial flips bit 0 of the ID register, which took one XOR2 on TE2
(run ET1). ET1 routed the touched nets on M1 to M3, and since the highest
layer that a touched net had used was M5, the masks M1 to M5 and V1 to V4
changed.

From release 1.2 the spare flip-flops of both levels are the only scan
flops outside the chains and outside the rule that every SE pin hangs on
scan_en. The chain check reads them from the level's spare list and
requires each to be tied low as listed, and the flush's coverage check
excepts them.

Releases 1.0 and 1.1 checked the interface's earlier time-out bound of
1,030 orx_clk plus 4 hclk periods, which the RTL meets only while two hclk
periods are no longer than three orx_clk periods. From release 1.2 run
timeout checks the RTL's bounds (testbench notes, section 1.10), and at
28ed9a5 it gave the times that release 1.4 gives again (testbench notes,
section 3.2). Run scale kills mutants 18 and 20. With it the twelve runs
took about 9 s on the RTL, abort_point 4 s, timeout 2 s and each of the
others under 1 s.

3.4 Open items and known weaknesses
-----------------------------------

* The route finish and wiring check were called outside ``tools/``. Closed
  in release 1.3 (hooks, with release 1.2's DEFs rebuilt unchanged).
* The ECO stage was tried on one grade, and a touched net was routed on M1
  to M3 and lost its upper wires. Closed in release 1.3 by ET2 to ET4 and
  ET3's own layers, which ``make trial`` takes from release 1.4. Old upper
  wires are still not kept.
* The spare distance check failed at both levels: 763 top cells between the
  master-copy memories (rows 85 to 91% full) up to 25.4 um from a spare
  flop, 32 cells of the 1.9 um strip east of the branches up to 48.6 um, and
  186 branch cells west of the register files up to 28.5 um. The grade
  passes from release 1.3 and the base grade at release 1.4 (4 of 4 a level
  in the clone of a424e4b). The strip stays an allowed region.
* The tie wires moved clock arrivals by up to 0.2 ps. No longer applies
  from release 1.4, whose spares are placed before the tree.
* The chain and distance checks judge only listed spares, a functional cell
  on a tie net is not flagged, the branch's spares never reach the top's
  hand-off check, and the TIEHI outputs are open. Open at release 1.4.
* Run timeout checks the bounds at phases near the shortest wait, so one
  more hclk stage would pass the BUSY check. Open at release 1.4.
* ET1 wrote no views or hand-off although hrdata[0], hrdata[9] and irq
  changed, and its equivalence reference is the trial RTL as synthesized,
  since the check against the spare-mapped netlist had not ended after 15
  minutes. The repair path ran only on a development copy, spares are chosen
  by distance, the stage maps the top only, the new register's next state is
  left to random runs by the rtl check, and run scale was not run on the
  netlists. No later record reports these done.

4 Release 1.3
=============

Release 1.3 is commit c666f81. It adds the 1228.8 MHz grade for the SoC's
faster product from the same RTL and locked testbench, with tx_clk and
orx_clk at 813.80 and 1627.60 ps, a bench period of 808 ps (design review,
G4), the base grade's outline and pins, high-effort synthesis and repair
with SLVT cells, spares placed with the logic on a 14 um lattice, the
scan_en tap at placement (G2) and IR drop limits of 1.9% (top) and 1.1%
(branch) (Bayamo-DPD 1228.8 MHz speed grade, release 1.3 record). The base
grade is release 1.2. Without SLVT cells synthesis met 814 ps only with 5.6%
more branch area. Placed setup with ideal trees was +29.5 ps (branch), +22.0
ps (top tx_clk) and +44.4 ps (top orx_clk), as finding G3 requires, in runs
QP3 and QP4. With the base grade's guards the views were up to 1.18 ps
optimistic, so the grade sets its own.

4.1 Runs
--------

QF2 (d878f34) ends on SIGNOFF PASS with 27 items. QT3 ends on SIGNOFF OPEN
(25 passed, bench, coverage, mutants and gatesim open), because the locked
testbench's run reset_tx fails at 808 ps (design review, finding H4). It
expects samples dropped until four cycles after the counter starts, while at
808 ps the shadow reload lands at the first tx_clk edge after the reset. F9
and TE3 (10bcd84) sign the base grade off again. The grade's cost is given
in the following table (F9, TE3, QF2, QT3).

============================  ============  ============  ============  =============
Figure                        Top, base     Top, grade    Branch, base  Branch, grade
============================  ============  ============  ============  =============
Setup, worst, SS              +40.6 ps      +95.1 ps      +30.0 ps      +18.1 ps
Hold, worst, FF               +13.7 ps      +12.1 ps      +9.6 ps       +6.7 ps
Placed cells                  31,790        31,503        14,443        14,691
SLVT share of logic cells     0%            9.8%          0%            15.4%
Power at the workload, SS     77.48 mW      87.32 mW      22.11 mW      25.05 mW
Leakage, SS                   0.73 mW       0.96 mW       0.34 mW       0.48 mW
Static IR drop, VDD and VSS   1.57%, 1.45%  1.78%, 1.64%  0.91%, 0.83%  1.02%, 0.93%
============================  ============  ============  ============  =============

The project checks on the grade (e41ea08) passed, with insertion at most
317.3 ps, skew 33.7 ps, port registers within 15.6 ps, flat setup +18.1 ps,
scan_en 162 of 162 on the routed and tree databases, the branch's spare
distance 15.58 um and IR drop sums of 2.80% and 2.57%. The clean clone gave
every DEF and GDS of F8, TE2, QF2 and QT3. It ran ``make THREADS=8
signoff``, then ``make -j4 handoff`` beside the grade's two release
sign-offs, with the results given in the following table (Bayamo-DPD
release 1.3 record).

=========================================  ====  ======  ====================================================
Run                                        Exit  Time s  Result
=========================================  ====  ======  ====================================================
``make signoff``                           2     4,349   PASS at the base grade and dpd_branch_1229, OPEN
                                                         at bayamo_dpd_1229, every check passed
``make -j4 handoff``                       0     1,008   102, 36, 27 (base), 102, 36, 27, 18 (grade)
sign-off ``--release``, dpd_branch_1229    0     253     SIGNOFF PASS, 27 passed
sign-off ``--release``, bayamo_dpd_1229    1     590     SIGNOFF FAIL, 25 passed
=========================================  ====  ======  ====================================================

The release sign-offs ran at the grade's two levels only. The release bars
allow no open item, so release 1.3 is not signed off at bayamo_dpd_1229.
CI's grade step ended on SIGNOFF PARTIAL with the bench open. ``make
release-1.2-rebuild-check`` at 70feb28 found release 1.2, rebuilt from its
commit, equal to F8 and TE2 (868 s). Release 1.3's layouts are release
1.3.1's, and ``make release-1.3.1-check`` (section 5.2) runs its
``release-1.3-check`` against ``runs/release_1_3.sha256`` (QF2, QT3), with
``release-1.3.1-check-fault`` failing on a changed digit.

4.2 Hand-off views
------------------

Release 1.3 adds to the comparison of the resolved constraints the items on
the inputs that each sign-off run read, the periods timed and the threshold
flavours linked, which brings it to 102 items. On release 1.2's layouts (TE2
and F8) all 102 passed with the slack of release 1.2's hand-off, and the
resolved SDC files equalled release 1.2's but for the order of the
memories' derate lines.

The grade's views go to ``build/handoff_1229``. For its released layouts,
runs QF2 and QT3 of d878f34 (final DEF SHA-256 f820dc16... at the top and
d5004973... in ``dpd_branch``), ``make -j4 handoff`` in the project's own
build ended as given in the following table.

=============================  =====  ======  ==============================
Check                          Items  Failed  Result
=============================  =====  ======  ==============================
Resolved SDC against sign-off  102    0       equal to 0.001 ps
Liberty views against flat     36     0       0.31 to 9.08 ps pessimistic
LEF abstract against GDS       27     0       as release 1.0
Pins against the base grade    18     0       every pin in place
=============================  =====  ======  ==============================

The worst slack of sign-off (QT3) and of the resolved SDC in a fresh session
were equal in every mode and corner, as given in the following table in ps,
and both levels' SPEF equalled sign-off's but for the date.

======  =======================  ============  ================
Corner  Setup, func and capture  Setup, shift  Hold, every mode
======  =======================  ============  ================
SS      95.052                   321.302       30.267
TT      221.948                  464.797       18.422
FF      255.200                  547.048       12.098
======  =======================  ============  ================

check_setup reported the same inputs without an input delay as at the base
grade and the spare flip-flops of the top's 46 clusters as unclocked
registers, all of them on the spare list. A session without the SLVT
libraries would have timed the top's 3,061 SLVT cells as nothing, which the
counts by flavour guard against. QT3 ended on SIGNOFF OPEN on the bench's
reset_tx run, outside timing, and the comparison used its timing figures,
parasitics and input digests, which that run gave in full.

On the grade's earlier layouts (commit 37a382f) the views, written with the
base grade's guards of that time, failed 11 of the 36 items, by up to 1.18
ps. The top's setup arcs were up to 0.92 ps optimistic (TT, on ``scan_in``
and ``s_axis_tx_tdata``), its early clock-to-output arcs up to 1.18 ps (FF,
on ``m_axis_main_tdata``) and two late ones 0.35 ps (SS), and the branch's
setup arcs up to 0.23 ps (SS). With the grade's own guards (Bayamo-DPD
hand-off views, section 4.2) every row on QF2 and QT3 lay at or above flat
timing. The outer rows are given in the following table in ps (flat slack
less the view's, least and most over the row's pins), and the other rows
lay between them. The margin to the 10 ps bound was least on the top's
early clock-to-output arcs at SS (0.92 ps).

==========  ======  ======================  ====  =====  =====
Level       Corner  Arc                     Pins  Least  Most
==========  ======  ======================  ====  =====  =====
bayamo_dpd  SS      setup                   169   +0.77  +2.71
bayamo_dpd  SS      early clock to output   117   +2.04  +9.08
bayamo_dpd  TT      setup                   169   +0.94  +2.86
bayamo_dpd  FF      early clock to output   117   +0.67  +4.46
bayamo_dpd  FF      late clock to output    117   +1.28  +5.27
dpd_branch  SS      setup                   570   +0.46  +1.81
dpd_branch  FF      late clock to output    138   +0.31  +2.00
==========  ======  ======================  ====  =====  =====

Both levels' abstracts match the base grade's in outline and in all 300 top
and 360 branch pins, so the grade fits the base grade's slot. The grade's
obstructions also cover the SLVT implant layers, and M7 metal other than
the straps covered 1.23% of the grade top's die, against 0.90% at the base
grade of release 1.2.

``make handoff-faults-1229`` runs the hand-off's fault targets on the grade,
with ``handoff-reader-fault`` and ``handoff-arcs-link-fault`` for the checks
that release 1.3 added. ``make handoff-faults`` ran all but the pin fault on
the base grade, where each failed as it must. On the grade's layouts of
commit 37a382f they ended as given in the following table.

=========================  ==================================  ======================================
Target                     Bad input                           Outcome on the grade
=========================  ==================================  ======================================
handoff-check-fault        s_axis_tx_tvalid 100 ps later in    fails as it must, func SS setup 39.495
                           func at SS                          ps against sign-off's 58.550 ps
handoff-unclocked-fault    clock pin of the first flop of      fails as it must, 46 unclocked pins,
                           chain 0 left open                   u_shadow_tx.q[113] not a spare
handoff-arcs-fault         late arcs of hrdata[19] 10% faster  fails, but the check fails without it
                           in the top's SS view                too, and the row falls from -0.35 to
                                                               -84.40 ps, 3 pins optimistic for 2
handoff-reader-fault       tx_clk at 895.18 ps, then VTS       fails as it must, on the period item,
                           LVT RVT                             then on the cells item with 69 SLVT
                                                               masters left as black boxes
handoff-arcs-link-fault    VTS LVT RVT in a flat session       stops as it must, 73 masters of no
                                                               library read
handoff-pins-fault         s_axis_tx_tvalid moved 0.128 um     fails as it must, on that pin alone
=========================  ==================================  ======================================

Because the grade's views then failed the arcs check already,
``handoff-arcs-fault`` showed its fault only in the figures of its row.

4.3 Integration and metal-only trial
------------------------------------

The grade is delivered as a hand-off of its own that takes the base grade's
slot in the SoC. It runs tx_clk at 1228.8 MHz (813.80 ps) and orx_clk at
614.4 MHz (1627.60 ps), against 1105.92 MHz and 552.96 MHz (1808.44 ps) at
the base grade, with setup uncertainties of 24.42 ps on tx_clk and 48.83 ps
on orx_clk, against 27.13 and 54.26 ps. Its sign-off configurations split
the 3% drop as 1.9% at the top and 1.1% in the branch, in place of 2% and
1%, because its power is about a ninth higher. Together the drop stayed
within 3% (18.9 mV) on each rail, at 2.80% (17.6 mV) on VDD and 2.57% (16.2
mV) on VSS, against 2.48% and 2.28% at the base grade. The SLVT shares of
section 4.1 were counted from the final DEFs by the project's threshold
count, physical cells aside, against a limit of 28%.

The mean arrival of each tree clock at the block's port registers, as the
grade's sign-off measured it on QT3, is given in the following table in ps
beside release 1.2's base grade (TE2).

=============  ==============  =====  =====  ========  ========
Tree clock     Modes           SS     FF     SS, base  FF, base
=============  ==============  =====  =====  ========  ========
tx_clk_occ     func, capture   267.5  151.0  283.6     160.9
orx_clk_occ    func, capture   254.5  140.4  263.6     148.1
hclk_root      func            168.7  96.1   176.1     98.6
scan_clk_tx    shift           222.3  130.7  241.1     142.5
scan_clk_orx   shift           221.9  126.6  228.1     133.6
scan_clk_hclk  shift, capture  138.8  84.0   147.3     87.3
=============  ==============  =====  =====  ========  ========

The grade's tx_clk tree was 16.1 ps shorter at SS, so an SoC that balanced
the block to 350 ps added 82.5 ps of its own tree ahead of the tx_clk pin,
against 66.4 ps for release 1.2's layout. The project's clock measurement
(``make GRADE=1229 measure-top`` on QT3) gave the insertion, skew and port
register spread of section 4.1, the largest insertion on the tx_clk tree in
func and capture. Sign-off measured 7.9 ps of port skew.

The grade's top held 46 spare clusters and each branch 19, with 920 and 380
cells (Bayamo-DPD 1228.8 MHz speed grade, release 1.3 record, section 3).
The integration notes had given 45 clusters and 900 cells at the top, which
neither that record nor the spare lists bear out.

Runs ET2 (M2 and M3) and ET3 (each net on its own layers, with a layer
check after the route) laid the trial onto the grade's top (Bayamo-DPD
metal-only ECO trial record, 1228.8 MHz grade). There the ID revision took
one XNOR2, because the standing decode of an ID read is inverted on that
top. A touched net had run as high as M7, so both trials changed the masks
M1 to M7 and V1 to V6. Keeping the touched nets on M2 and M3 therefore
spared no mask and cost one route round and 150 vias more. The stage
learned to pass GRADE to each of its steps, lift the spares' dont_touch for
the edits, stop on a master without a view and check the periods. ET4, on
the released layout, routed 33 nets (setup +417.7 ps, hold +15.7 ps),
METAL ECO PASS.

4.4 Open items and known weaknesses
-----------------------------------

* bayamo_dpd_1229 was not signed off. Closed in release 1.3.1 by the
  corrected tx_clk reset check (run QT4).
* The trial's sign-off on the grade was not run and has no configuration,
  its GDS, views and hand-off were not written, and ET2 and ET3 are not rows
  of the runs table. Open at release 1.4.
* The router keeps a layer range only as far as it can, and the layer check
  stops the stage after a breach instead of routing again. The repair path
  was not exercised on the grade. Open at release 1.4.
* The grade's own-check fault targets ran on 326a7dc's layouts and its
  hand-off fault targets on 37a382f's, both before the views' guards moved
  the top, and QP1 to QP4 are timed with ideal clocks (the tree then cost
  the branch 19 ps).
* The view guards come from one layout's residuals. Release 1.4's base
  layouts showed the risk (section 6.1), and the grade top's early
  clock-to-output arcs stand 9.08 ps over flat timing, 0.92 ps inside the
  margin. Open at release 1.4.
* The grade's controller and four-state benches run at 808 and 1616 ps, not
  813.80 ps, and power is 0.7% pessimistic for that reason. Open at 1.4.
* scan_en on the tree databases is timed with placement estimates (one SS
  estimate, no coupling, tie nets exempt), and at the base grade it failed
  the rise hold by 755 ps on a tree database older than release 1.1's fix,
  so only the grade ran it. Both grades pass from release 1.4 (228 of 228),
  and the estimates stay.
* The grade's spare lattice is planned from global placement (22 of the
  top's 46 clusters could each go), and the spares are fixed after
  placement, so repair buffers go round them. Open at release 1.4.
* The pin check skips obstructions, antenna data, pin order and the GDS,
  and the IR drop sum reads the report's item text, so new wording fails it.
  Open at release 1.4.

5 Release 1.3.1
===============

Release 1.3.1 is commit 91240e2. It judges the samples around a tx_clk reset
by the specification's readiness rule (sections 5.2 and 7.2) and adds tests
and proofs for surviving mutants, with no RTL or layout change (Bayamo-DPD
release 1.3.1 record). The grade's top is signed off with it.

5.1 Testbench
-------------

Outputs due from the cycle after the branch registers the reset are dropped,
the first sample that passes must lie in the window that the shadow transfer
gives for any hclk phase, and from it every sample passes on both branches
with g = 1.0. The bench prints its period, and the design review holds
findings J1 to J5. ``make reset-tx-variants`` fails each of four wrong RTL
variants at 904.22 and 808 ps, and ``make reset-tx-sweep`` passes the
release RTL at every period from 800 to 912 ps, where both early variants
fail. CI runs the variants and the grade top's bench at 808 ps. New checks
end the runs ahb, reset_orx, scale, thermal and occ, since sign-off allows
twelve runs, and the branch's bench runs trap, thermal, gainsum and reset_tx
beside workload. Of the base top's third-draw survivors 4, 7, 12, 93, 101
and 108 are killed, 103 is proved on its unit and 13 has no answer. Of the
grade's first draw, 99 is killed by run occ, 106 is proved and 98 had no
answer in 3,600 s. The final draws (18d2a61) are given in the following
table as mutants killed, all and control, against bars of 85% and 70%.

===========  ===========  ================  ===========
Draw         bayamo_dpd   bayamo_dpd_1229   dpd_branch
===========  ===========  ================  ===========
Seed 1       90%, 85%     90%, 85%          93%, 100%
Seed 2       90%, 90%     90%, 90%          100%, 95%
Seed 3       97%, 95%     97%, 90%          93%, 80%
===========  ===========  ================  ===========

Coverage is 98.8% of lines and 96.6% of branches at the top and 99.1% and
95.2% at the branch.

The four runs that the checks for the third draw's survivors extend took
the times given in the following table, each the best of three runs on the
RTL, made one after another.

=========  =======  ========  ==============
Run        89ef405  10e8432   Simulated time
=========  =======  ========  ==============
ahb        0.32 s   0.33 s    99 to 107 us
reset_orx  0.12 s   0.23 s    40 to 78 us
scale      0.23 s   0.34 s    68 to 104 us
thermal    0.23 s   0.34 s    60 to 99 us
=========  =======  ========  ==============

The twelve runs took 9.2 s together in sign-off's bench check at 10e8432.
At 808 ps every run but reset_tx passed there, and reset_tx failed as the
grade's pending row then gave. Sign-off's gatesim check passed at 10e8432
on release 1.3's synthesized and final netlists of the base grade, all 24
items (453 s). The second window write on scan_clk added 1 to 2 us of
simulated time to run occ (67 to 68 us at 904.22 ps, 63 to 65 us at 808
ps), and its wall time stayed near 0.25 s.

5.2 Runs
--------

F10, TE4, QF3 and QT4 (2a23857) end on SIGNOFF PASS with 30, 31, 28 and 29
items on the layouts of F8, TE2, QF2 and QT3, and QT4 recorded QT3's
figures again. At 808 ps the top passes 12 of 12 runs, and QT4 signs it off
with coverage, mutants and the netlist runs at that period. The branch
passes 5 of 5. The clean clone gave every DEF and GDS of the runs of
record, with the results given in the following table (Bayamo-DPD release
1.3.1 record).

=========================================  ====  ======  ====================================================
Run                                        Exit  Time s  Result
=========================================  ====  ======  ====================================================
``make THREADS=8 signoff``                 0     5,225   SIGNOFF PASS at all four levels, every check
                                                         passed, releases 1.0 to 1.3 hashed
``make -j4 handoff``                       0     1,468   102, 36, 27 (base), 102, 36, 27, 18 (grade)
sign-off ``--release``, dpd_branch         0     425     SIGNOFF PASS, 29 passed
sign-off ``--release``, bayamo_dpd         0     752     SIGNOFF PASS, 30 passed
sign-off ``--release``, dpd_branch_1229    0     334     SIGNOFF PASS, 27 passed
sign-off ``--release``, bayamo_dpd_1229    0     672     SIGNOFF PASS, 29 passed
=========================================  ====  ======  ====================================================

QT4 has the clone's count because its record item does not apply under
``--record``. ``make release-1.3.1`` extracts 91240e2 into
``build/release_1_3_1`` and builds both grades there with that commit's
flow. ``make release-1.3.1-check`` runs its release 1.0 to 1.3 checks and
hashes its DEFs as F8, TE2, QF2 and QT3, and ``make release-1.3.1-pins``
compares both grades' abstracts with HEAD's. They passed in the clones of
d83757b (1,989 s) and a424e4b (1,552 s), with 36 of 36 pins in both. In the
first, the pin check's fault target failed on a flaw of its own, mended in
0744ad2.

5.3 Hand-off and integration
----------------------------

From release 1.3.1 the grade top's sign-off run that the hand-off compares
with ends on SIGNOFF PASS (QT4 on QT3's layout, and QT6 in release 1.4).
Until release 1.4 the integration notes gave the base grade's clock
latencies from run TF5 (section 1.3) and the grade's from run QT3 (section
4.3).

5.4 Open items and known weaknesses
-----------------------------------

* ``make release-1.2-rebuild-check`` was not run. Superseded in release 1.4
  by ``make release-1.3.1-check``.
* The trial's sign-off on the grade was not run. Open at release 1.4.
* The readiness window counts synchronizer flops that the specification does
  not number, its bound for a transfer in progress is never exercised, no run
  resets tx_clk with a bank switch pending, and the full reset's window is
  not judged. Open at release 1.4.
* Run occ's second window write counts captures (the sixth ends it), an
  internal depth. Open at release 1.4.
* The final draws' survivors were not analysed: 11, 22, 28, 90 and 93 of the
  tops' default draw, 90 of the grade top's third, and 0, 8, 26, 94, 100, 104
  and 108 of the branch's. Mutant 100 of the tops is equivalent by reasoning,
  with no proof. The default draw changes with the bench, so 98, 99 and 106
  are not its survivors. Open at release 1.4, with mutants 13 and 98.

6 Release 1.4
=============

Release 1.4 is commit a424e4b, the second revision at both grades, with the
same function at every port and cycle, the same die, outlines and pins, and
power at the workload 15% lower at the branches and 25% at the tops. Clock
gates (specification, section 4.5) sit on the table write clocks, both
transmit-capture clocks, the master copies, the observation capture, the
thermal tracker's three banks and the write port's word bank, each with
scan_en as test enable. The locked testbench passes every run at 904.22 and
808 ps. Commit e275906 dropped the gated banks' hold multiplexers, since the
branch's starting utilization stood at 56.0% (now 55.1%). The goals are
locked at 19.2, 67.4, 21.8 and 76.0 mW.

6.1 Layouts
-----------

Both grades were laid out afresh on release 1.3.1's outline, with the
spares placed at global placement at a 14 um pitch (Release 1.4: power
recovery by clock gating). The tree hangs each gate one level above the
leaves, sized ICGx2 to ICGx5 for its one to eight BUFx6f (design review,
finding K1), and delays a leaf that leads its clock's mean by 20 ps. Gate
delays are 25 to 56 ps at SS, and the clock-tree trial passes at all four
levels. The first gated layouts, F11, TE5, QF4 and QT5 (6adb9e3, 18.915,
58.009, 21.458 and 65.473 mW), failed the base top's port spread at 30.6 ps.
F12, TE6, QF5 and QT6 (8583ff8) dropped the hold multiplexers and put a
BUFx2 at each branch orx_clk pin of the base top (TE6 57.976 mW).

The hand-off check in the clone of d83757b found the base grade's views
optimistic (branch setup checks up to 0.19 ps at SS and TT, the top's up to
0.30 ps, the top's early arcs up to 0.14 ps at FF, section 6.4), while the
grade's passed. Commit 52319f7 raised the base grade's guards by 0.5 ps and
the top's early share to 0.9%. Run TE7 on the new views passed sign-off, but
its clock-tree trial put the branches' orx_clk port registers 25.7 ps ahead
of the top's mean, past the 25 ps bar, and it was withdrawn. A guard on the
hand-off's copy alone (commit 90356db) failed the check that the views are
those that sign-off read (section 6.4). Two LVT BUFx2 at the pins put the
final layout 27.2 ps behind, and one RVT BUFx2 gives 23.2 ps in the trial
and 19.2 ps in run TE8 (8121721). The grade's layouts did not change.

6.2 Runs of record
------------------

F12, QF5 and QT6 come from one ``make signoff SIGNOFF_ARGS=--record``, and
TE8 replaced TE6. The figures are given in the following table, with power
before from F10, TE4, QF3 and QT4.

===============================  ===========  ===========  ===========  ===========
Figure                           F12          TE8          QF5          QT6
===============================  ===========  ===========  ===========  ===========
Sign-off, items                  PASS, 28     PASS, 29     PASS, 28     PASS, 29
Power at the workload, before    22.105 mW    77.478 mW    25.049 mW    87.322 mW
Power at the workload, SS        18.867 mW    58.004 mW    21.435 mW    65.426 mW
Power goal                       19.2 mW      67.4 mW      21.8 mW      76.0 mW
Setup slack, worst               +16.6        +99.3        +18.7        +49.5
Hold slack, worst                +8.5         +10.0        +10.4        +11.9
Insertion at SS                  163.7        329.5        173.2        322.5
Skew, port registers from mean   33.2, 23.8   33.5, 19.2   46.5, 24.9   48.3, 21.1
Static IR drop, SS               0.76%        1.34%        0.84%        1.52%
===============================  ===========  ===========  ===========  ===========

Slack, insertion, skew and spread are in ps. The memory clock pins fall
from 8.936 to 5.967 mW at the branch and from 13.397 to 0.405 mW in the top's
memories. The gates are open in 0.2% to 0.3% of their cycles, but for the
master copies (10.3%), the observation capture (2.1%) and the transmit
capture's read clocks (1.6%). On TE8's spares the metal-only trial takes 9
spares and 32 nets, and run ET6 ends on SIGNOFF PASS with 30 items (+99.4 ps,
58.005 mW). In ``runs/signoff.csv`` it replaces run ET5, the same trial on
TE6 (9 spares, 34 nets, 30 items), which had replaced ET1. The trial is not
released.

6.3 Release runs
----------------

Every clone was made by ``scripts/release_runs.sh`` (Bayamo-DPD release 1.4
run record). The clone of a70e63f stopped after 279 s in the constraint
read-back, whose variable naming release 1.2's commit had gone with the old
release checks (named again in d83757b). The clone of d83757b passed every
step but ``make -j4 handoff``, which failed 5 of the base grade's 36 arc
rows, and the pin check's fault target (section 5.2). The clones of 5944ad4
(TE7) and e8ba2b2 were stopped once they were known to fail. The clone of
a424e4b is the release, with the results given in the following table.

=========================================  ====  ======  ====================================================
Step                                       Exit  Time s  Result
=========================================  ====  ======  ====================================================
``make release-1.3.1-check``               0     1,552   DEFs hash as F8, TE2, QF2 and QT3
``make signoff``                           0     5,307   SIGNOFF PASS at all four levels, every check
                                                         passed at both grades
sign-off ``--release``, dpd_branch         0     313     SIGNOFF PASS, 28 passed
sign-off ``--release``, bayamo_dpd         0     854     SIGNOFF PASS, 29 passed
sign-off ``--release``, dpd_branch_1229    0     419     SIGNOFF PASS, 28 passed
sign-off ``--release``, bayamo_dpd_1229    0     653     SIGNOFF PASS, 29 passed
``make -j4 handoff``                       0     1,399   102, 36, 27 at each grade, grade pins 18
``make release-1.3.1-pins`` and fault      0     2       36 of 36, the moved pin fails
=========================================  ====  ======  ====================================================

The record items passed. The IR drop sums were 2.09% and 1.92% (base) and
2.36% and 2.17% (grade), scan_en passed 228 of 228 on the final and tree
databases, and the spare distance 4 of 4 a level (top 50.14 and 50.03 um in
the strip). The final DEF and GDS files hash as ``runs/release_1_4.sha256``
lists, and ``runs/release_1_4_signoff.txt`` holds the sign-offs' item lines.
No CI run is recorded for the release. HEAD builds release 1.4 itself with
``make signoff``, and ``cd build && sha256sum --strict -c
$OLDPWD/runs/release_1_4.sha256`` compares it, with no make target.

6.4 Hand-off, integration and testbench
---------------------------------------

Release 1.4 takes release 1.3.1's slot with the same die, outline, pins and
port budgets. The hand-off holds the same files as before, written from the
new layouts, with the timing views of both grades written one corner a
session. The first ``make -j4 handoff`` on these layouts, in the clean clone
of d83757b (runs F12, TE6, QF5 and QT6), passed every check at the 1228.8
MHz grade (102, 36, 27 and 18 items) and failed 5 of the base grade's 36
rows of the views against flat timing. The failing rows are given in the
following table in ps (flat slack less the view's).

==========  ======  ======================  ==============  ===============
Level       Corner  Arc                     Least and most  Optimistic pins
==========  ======  ======================  ==============  ===============
bayamo_dpd  SS      setup                   -0.30 to +1.96  42 of 169
bayamo_dpd  TT      setup                   -0.01 to +2.36  1 of 169
bayamo_dpd  FF      early clock to output   -0.14 to +2.82  34 of 117
dpd_branch  SS      setup                   -0.19 to +1.08  134 of 570
dpd_branch  TT      setup                   -0.17 to +1.13  132 of 570
==========  ======  ======================  ==============  ===============

Commit 52319f7 raised the check guards from 1 to 1.5 ps at the branch and
from 3 to 3.5 ps at the top, and the top's early share from 0.7% to 0.9%,
while the branch's 1.5% early share and the top's 0.3% late share stayed
(Bayamo-DPD hand-off views, section 4.2). The top is laid out on the
branch's views, so the base top was laid out again (TE7, section 6.1). For
a while (commit 90356db) the tree instead kept the branch's flow guard and
the 0.5 ps went into the hand-off's copy of the branch's views alone. The
comparison of the resolved constraints with sign-off then failed, as it
must, because the top's sign-off reads the branch's views (Bayamo-DPD
hand-off views, section 4.4) and the copy was not the view that sign-off
read. The clean clone of e8ba2b2 was stopped once that was seen, and commit
8121721 dropped the scheme. The grade's guards and views were not changed.

On TE8's layout ``make handoff-base`` passed 102, 36 and 27 items, and the
grade's layouts checked in the clone of d83757b are those of the release.
In the release clone the hand-off passed at
each grade with the resolved constraints read back (102 items), the views'
arcs against flat timing (36) and the LEF against the GDS (27), and the
grade's pins matched the base grade's (18). ``make release-1.3.1-pins``
passed 36 of 36 in the clones of d83757b and a424e4b, with every pin in
place. Both grades' abstracts match release 1.3.1's, the grade's byte for
byte, so release 1.4 takes its slot at either grade. In the clone of d83757b
its fault target failed on a flaw of its own, because the substitution that
puts the moved copy in place of the base top's abstract also rewrote release
1.3.1's path, which holds the same words. Commit 0744ad2 substitutes the
base top's abstract alone, and in the release clone the target failed on the
moved pin, as it must.

Every gate's test pin is on scan_en, the flush passes at all four levels,
and ``make scan-gates-fault`` fails it with the pins tied low (finding K2).
Sign-off's draws with seeds 1 to 3 on the gated RTL (a70e63f) meet both
bars. Both branches' netlists are proved against the RTL, and ``make
equiv-units`` proves each unit of the top alone (20 jobs, exit 0 in 68 s,
with ``equiv-units-fault`` ending in exit 1).

6.5 Open items and known weaknesses
-----------------------------------

The items of sections 1.6, 2.5, 3.4, 4.4 and 5.4 marked open at release 1.4
stand, with these:

* The tops' netlists are not proved whole. At d83757b the base top's check
  ends undecided (exit 2) in replace mode (617 s), with registers paired (280
  without partner), with resets named and gates as enables (996 s), with
  registers chosen after reset (626 s) and with test_mode at 0 (597 s), and
  the grade's top in replace mode (588 s). ``make equiv-units`` misses the
  cross-unit optimization, the wiring and the boxed branches. Open at 1.4.1.
* The table write gate's latch stuck at 1 (branch seed 1, 103) is proved
  harmless (``make unit-mutant-proof-branch_seed1_103``) with the read clock
  tied to the write clock, and two clocks rest on reasoning. Open at 1.4.1.
* The write port's ``we`` reset to 1 or inverted (tops seed 2, 11, grade top
  seed 2, 10, branch seed 3, 11, 29 and 106) is equivalent by reasoning only.
  Open at release 1.4.1.
* Grade top seed 2, 109 (the time-out flag's lost reset) was no longer caught
  by run timeout, and branch seed 3, 103 was not analysed. Both taken up in
  release 1.4.1 (section 7).
* At commit a424e4b the release runs were still to be made and TE8 had been
  checked in the project's folder only. The clone of a424e4b made them the
  same day (section 6.3), and commit 8805db9 records them.
* The tree trial leaves the base top 1.8 ps on the port bar, its views'
  least margin is under 0.1 ps at FF, and the grade's branch spread is 24.9
  ps against 25 ps, so a new layout may need them set again.
* The hold buffers (821 in F12 to 973 in TE8) and trees were not reduced
  further. The hold buffers cost under 0.1 mW a level.
* An orx_clk reset during an update can leave bins partly updated, and
  software reloads the master copies (specification, section 5.3). The bench
  does not check it at the ports.

7 Release 1.4.1
===============

Release 1.4.1 is the documentation release of release 1.4. Its design
files (RTL, constraints, flow and its settings, configurations, limits,
the locked testbench and cases) equal release 1.4's, so the layouts, views
and runs of record stay those of release 1.4 (F12, TE8, QF5, QT6, with the
trial ET6). The README is short and gives release 1.4's figures at the
four levels (Bayamo-DPD release 1.4 figures), these notes hold the
history, and the integration notes, hand-off views, testbench notes, scan
chains and clock controllers describe release 1.4 at both grades. The
commits after a424e4b change documents, records, pictures, tests and
equivalence jobs, as given in the following table.

==============================  ======================================================
Change                          Reason and result
==============================  ======================================================
Unit job, branch seed 3, 103    a93afd3: mutant analysed; the job ends in exit 1, a
                                listed miss outside ``make unit-mutant-proofs``
Unit bench ``engine_tb``        f1bb03c: kills grade top seed 2, 109, which the
                                locked testbench misses
``trap_tb``, ``thermal_tb``     kill the branch's default-draw survivors 2, 28 and
                                98, which are not equivalent and which the locked
                                testbench misses
``tb/run_unit.sh``              patched copies from standard output, since GNU patch
                                2.8 refused to write through the link that ``build/``
                                may be
``chains-fault``                skips the clock gates: on release 1.4's layouts its
                                flop fault hit a clock gate's SE pin and the check
                                passed, so the target failed (exit 2)
Assumptions fault target        runs its jobs in its own recipe: through a make of
                                their own, make's exit 2 hid the checker's exit 1
Pictures of the grade           drawn from QF5 and QT6; the committed ones were
                                release 1.3's QF2 and QT3
Spare and chain headers         the base grade's named release 1.2's spare stage and
                                release 1.1's patch step
Release 1.4 record              hand-off item labels: 102, 36 and 27 are the
                                constraints, the views against flat timing and the
                                LEF, not the reverse
==============================  ======================================================

During release 1.4.1 every fault target of the own checks and of the
hand-off was run on release 1.4's layouts and views at both grades, in
the release clone of a424e4b, and each failed as it must, but for
``chains-fault`` and ``unit-mutant-assumptions-fault``, which failed as
targets and were fixed as the table gives (Bayamo-DPD release 1.4.1
record). ``make unit-mutant-proofs`` was run on release 1.4's RTL and
ended in exit 2 (1,796 s), because the jobs of seed2_103, seed2_5 and
seed3_13 end undecided, a listed miss.

7.1 Open items and known weaknesses
-----------------------------------

The items of section 6.5 stand, with these changes. Grade top seed 2, 109
is killed by ``engine_tb`` and branch seed 3, 103 is equivalent by
reasoning, its unit job a listed miss. The branch's default-draw
survivors 2, 28 and 98 are killed by the unit benches, while sign-off's
draw, which runs the locked testbench alone, still counts them and 109.
``make unit-mutant-proofs`` ends non-zero. The project's README lists the
open items and known weaknesses as they stand.

7.2 Release record
------------------

The commit, tag and CI run of release 1.4.1, and the source of every
figure of the README, are given in its release record,
``runs/release_1_4_1.rst``.

8 Release 1.5
=============

Release 1.5 adds outline B: ``bayamo_dpd_b``, the base grade's top for the
SoC's second floorplan, whose slot is a 1.2:1 rectangle of at most 153.0
by 128.0 um with outline A's pin sides and port budgets (Bayamo-DPD
architecture, section 12; specification, section 9.4). It takes release
1.4's RTL, synthesized netlist (hash recorded equal), testbench,
constraints and hardened branch (run F12) as they are, and has its own
floorplan, scan order, clock trees, routing, sign-off and hand-off views.
The four levels of release 1.4 keep outline A, every target and their
sign-off; laid out again from release 1.5's flow, their final DEF and GDS
files hash as release 1.4's. No RTL, constraint, limit or testbench file
changed. The run record is ``runs/release_1_5.rst``.

8.1 Outline B
-------------

The die is 152.604 by 127.170 um (19,406.7 um2, 1.2000:1, 53.11% of the
die by outline A's rule), sized at 53.2% because 53% snaps up past the
window (finding B3). The branches stack at the south-east corner with
outline A's channels, so that their write ports face the west column at
about 40% of the die's height (finding B1). The plan's south row of three
memories does not fit the 52.9 um column with its pins' channels, so the
master copies stand stacked at the west edge, the transmit capture pair
side by side in the north-west, and the observation capture east of
them; in the north band it crowded the band's only way to the column
(run OB1). The plan's placement region for the engine made global route
overflow in both trials (OB3, OB4) and is not used: the engine's
sample-fetch and alignment units stand in the north band, and the clock
trial of run OB2 meets every target (finding B2). The review findings B1
to B4 and their runs are in the design review, section 6.

Run OB2, from commit c0f6acf, ends on SIGNOFF PASS (29 items) with
57.950 mW against the goal of 67.4 mW, setup +38.1 ps and hold +8.5 ps,
and every own check of ``bayamo_dpd`` passes on it (``make signoff-b``):
insertion at most 325.6 ps, skew 39.7 ps, port spread 23.3 ps, flat
timing +16.6 and +5.3 ps, the IR drop sum 2.02%, the 16 chains' flush,
scan_en timing with +32.0 ps at least, the controllers' sweep, the spare
distance and the floorplan check. Outline B's timing views take guards of
their own, since outline A's left its early clock-to-output arcs up to
1.48 ps optimistic, and its hand-off (``make handoff-b``) delivers them
with the top's cell named ``bayamo_dpd_b`` in LEF, Liberty, netlist, GDS,
SPEF and constraints, checked against the views checked under the
module's name (Bayamo-DPD hand-off views, section 10).

8.2 Open items and known weaknesses
-----------------------------------

The items of section 7.1 stand. For outline B: global route leaves 459
gcell edges over the adjusted capacity (outline A's top 39), all with
free tracks, and detailed routing takes about ten minutes; its thinnest
margins are the trial's port spread (24.9 of 25 ps), the scan_en margin
at the branch pins (+32.0 ps, outline A's +63.4 ps), flat hold (+5.3 ps)
and the views' setup arcs (+0.26 ps); its spares take 2.83% of its cell
area against the target of about 2%; the view guards rest on one
layout, and the rename check does not time the renamed views again. The
project's README lists the open items as they stand.

8.3 Release record
------------------

The release commit, the tag v1.5, the release runs with their times and
the CI run are given in the release record, ``runs/release_1_5.rst``.

9 Release 1.6
=============

Release 1.6 repairs three defects of release 1.5's RTL and lays out every
level again from the repaired RTL. It adds no feature, register, mode or
port. Release 1.6 is commit 1dc1c69, tag v1.6. Its layouts were signed
off in the project's folder and again in the release runs in a clean
clone (section 9.4). The run record is ``runs/release_1_6.rst``.

9.1 Repairs
-----------

* Thermal tracker: each window keeps the D with which it started, for its
  end and its mean, so a new D takes effect from the next window
  (specification, section 3.6). A D lowered inside a window had ended it
  at the new length's next match and divided its sum by the new shift,
  and Theta could pass the largest d. The reference model follows the
  same rule.
* Register block: no transfer that meets an hclk reset is answered OKAY
  without being carried out. hreadyout falls at the first hclk edge after
  hresetn falls; a transfer sampled from then until the synchronous reset
  ends, or under way when it begins, is held and carried out after it, or
  answered ERROR if hresetn was low at the edge that took it
  (specification, section 7.1; interface, section 3.1).
* Foreign reset flags: a plain flop on the destination clock follows the
  two asynchronously cleared stages, so the engine sees a tx_clk reset,
  and the register block an orx_clk reset, one edge of its own clock
  later, at an edge (specification, sections 5.3, 7.2 and 8.4; interface,
  sections 3.2 and 5).

Each repair has a test that fails on release 1.5's RTL: thermal_tb's runs
with D changed inside a window, flag_sync_tb, and ahb_reset_tb, in CI
(testbench notes, sections 2.9 to 2.11). The specification and the
interface were corrected in fourteen places where the RTL already behaved
as they now say.

9.2 Layouts
-----------

The 1228.8 MHz branch delays its orx_clk tree by an LVT BUFx4f in place
of the RVT BUFx4, since with the repaired netlist the tree ended with its
port registers 26.5 ps from the shift mean (run QF6), and without the
buffer the grade's top put them 33.9 ps from its own (run QT8). Outline B
puts four delay buffers ahead of each branch's scan_en pin, since the rise
of scan_en after the last capture pulse reached the main branch 18.1 ps
early for its hold at FF (run OB5). Every level ends on SIGNOFF PASS with
its power goal, and every own check passes (release 1.6 record). The
hand-off check found the base top's setup arcs up to 0.14 ps and its
early clock-to-output arcs up to 0.31 ps optimistic, so its check guard
rose to 4.0 ps and 0.5 ps comes off its early arcs; the views of both
grades and outline B then pass.

9.3 Open items and known weaknesses
-----------------------------------

The items of section 8.2 stand but for outline B's congestion, which fell
to 45 gcell edges over the adjusted capacity; outline B's spares now take
3.35% of its cell area, and its scan_en margin at the branch pins is
+25.4 ps. A transfer taken while
hresetn is low is answered ERROR, where a rule that carried every
transfer out after the reset would be met only by a reset that could be
told from power-up; and in a system whose hready is the block's own
hreadyout, the block can answer one ERROR with no transfer presented after
the first reset from a random power-up state. The project's README lists
the open items as they stand.

9.4 Release runs
----------------

``scripts/release_runs.sh`` ran in a clean clone of 1dc1c69 with an
empty cache folder and HOME, on a machine whose cache held nothing of the
project (2026-12-25, 17:47 to 22:11 UTC). ``make signoff`` ended in exit
0 after 10,801 s, with every level signed off and every own check passed
at both grades and outline B; ``make -j4 handoff``, ``make
release-1.3.1-check`` and the pin check against release 1.3.1 ended in
exit 0; ``signoff run --release`` gave SIGNOFF PASS at all five levels.
Every sign-off figure came out as ``runs/signoff.csv`` records it for
the runs of record. The final DEF and GDS files hash as
``runs/release_1_6.sha256``, written by that run, which is the first hash
record of these layouts. The fault targets then ran on those layouts
(release 1.6 record, section 9).

After the release, main brought the integration notes, the hand-off
views notes, the scan README and the clock controllers' notes to release
1.6's layouts, added a thermal bench run with D changed at a window's
first and last samples (``tb/unit/thermal_tb.sv``), the fault targets'
script, and the strip of outline B's spare distance check that follows
its die; no design or flow file changed.

10 Release 1.7
==============

Release 1.7 is commit 9461335, tag v1.7. The run record is
``runs/release_1_7.rst``, with the layout runs in the register block
repair record. It repairs the register block's answers
after an hclk reset (specification, section 7.1; interface, section
3.1). A data phase that the reset cuts is answered ERROR at once, in the
cycles in which hresetn is low, and a transfer taken while the block is
in reset is judged two edges after its take, or at the fourth edge that
samples hresetn high if that comes first, so no state from before the
reset or from power-up reaches an answer after it. hresetn's assertion
reaches the register block only through flops on hclk. Where the
manager shares hresetn, the integration notes (section 3.2) give seven
hclk cycles of reset at power-up, since the hclk gate can hold back the
first three edges. ahb_powerup_tb, in CI, fails on release 1.6's RTL and
passes on the repair (testbench notes, section 2.12).

10.1 Runs
---------

The three tops were laid out again from the repaired RTL on release
1.6's branches (runs TE11, QT10 and OB7). The base top's branch pins take
the LVT delay buffer again, and the 1228.8 MHz top's view check guard is
5.0 ps. Every level ends on SIGNOFF PASS with its power goal, and every
own check passes: TE11 +78.1/+12.2 ps and 58.166 mW, QT10 +35.8/+12.4
ps and 65.207 mW, OB7 +95.6/+12.4 ps and 58.005 mW. The runs are
recorded in the register block repair record.

10.2 Open items and known weaknesses
------------------------------------

The items of section 9.3 stand but for the transfers taken while hresetn
is low and the ERROR after a reset from a random power-up state, which
the repair removes. QT10's setup slack is +35.8 ps (QT9 +114.1 ps), and
outline B's port-register spread 23.7 of 25 ps. ahb_powerup_tb deposits
no power-up state into the hclk root's flops, so the seven cycles of
reset at power-up are not run by a project test. The project's README
lists the open items as they stand.

10.3 Release runs
-----------------

``scripts/release_runs.sh`` ran in a clean clone of 9461335 with an
empty cache folder and HOME (2026-12-26, 07:29 to 12:20 UTC). ``make
signoff`` ended in exit 0 after 13,249 s, with every level signed off and
every own check passed at both grades and outline B; ``make -j4
handoff`` and the pin check against release 1.3.1 ended in exit 0, and
``signoff run --release`` gave SIGNOFF PASS at all five levels. Release
1.3.1's rebuild stopped at first on a partial list of differences in its
patch proof and passed when run again by hand (release 1.7 record,
section 2). Every sign-off figure came out as ``runs/signoff.csv``
records it for the runs of record, and the final DEF and GDS files hash
as ``runs/release_1_7.sha256``. The fault targets passed on those
layouts, one after a second run (release 1.7 record, section 3).

After the release, main brought the integration notes, the hand-off
views notes, the scan README and the clock controllers' notes to release
1.7's layouts, and release 1.3.1's rebuild runs again by itself when the
patch proof's list of differences is partial.
