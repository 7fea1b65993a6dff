.. ---------------------------------------------------------------------------
.. route_dpd_branch.rst : dpd_branch from placement to routed GDS and views
.. ---------------------------------------------------------------------------

===============================
dpd_branch routing and sign-off
===============================

dpd_branch was taken from its placement through scan stitching, clock
trees, global and detailed routing, the last repairs by mode, fill, GDS and
its timing views (``make final-branch gds-branch views-branch
measure-branch``). Run F6, from commit 79ef2b4, ends on SIGNOFF PASS
(section 5). It is drawn in ``dpd_branch_final.png`` as committed at
d394e4f; the file now shows release 1.4's run F12.

1 Stages
========

The stages and their wall times on eight threads are given in the
following table (``build/dpd_branch/STAGE.time``).

=========  =============================================  ======
Stage      Work                                           Time s
=========  =============================================  ======
floorplan  outline, tables, grid, scan swap, pins         1.9
place      global placement, scan chains, port buffers,   9.2
           repair, legalization
cts        trees, memory clock buffers, tree balance,     12.3
           constraints on the tree, setup, hold repair
route      global route, repair, detailed route, routed   12.7
           repair
eco        one session a mode (shift, capture, func)      8.2
final      fill, checks, DEF, netlist, extraction         3.7
gds        KLayout merge with the cells' layouts          12.0
views      LEF and one Liberty view a corner (SS, TT,     34
           FF), each in its own session
=========  =============================================  ======

2 Scan chains
=============

The four segments were stitched by location after global placement
(``build/dpd_branch/scan_chains.txt``). They are given in the following
table.

=======  ======  =======  ======  ==========================================
Segment  Flops   Lockups  Parity  Content, in shift order
=======  ======  =======  ======  ==========================================
0        471     0        1       tx_clk
1        470     0        0       tx_clk
2        471     0        1       tx_clk
3        470     1        0       333 tx_clk, lockup latch, 137 orx_clk
=======  ======  =======  ======  ==========================================

Parity 1 means that scan_out carries the complement of the bit shifted in,
since every SDFH cell has only QN. Segment 3 ends on orx_clk, so the top
continues it with orx_clk flops. One clock a segment would have put the
1,745 tx_clk flops into three segments of 582, and the top's sixteen
chains of 504 on average could then not stay within 10% of one another.
``scripts/check_chains.py`` traces all four in the final DEF and finds
the file's order, parity and lockup latch.

3 Clock trees
=============

Each tree starts at its clock port. The two tables' clock pins load as
much as fifty flops each, and on the first tree they were hung straight on
a leaf net, which left that leaf 30 ps late and its clock slew at 107 ps
at TT. Each memory clock pin now has a buffer of its own beside the
nearest leaf buffer, on that buffer's input. In shift the top's scan clock
enters at both ports and sign-off judges the port registers against one
mean, which missed the 45 ps limit by 12 ps (57 ps) while the orx_clk tree
was 55 ps earlier than the tx_clk tree. Three buffers at the orx_clk root
now bring both means within 12 ps.

The trees as measured by ``scripts/clock_report.tcl`` on the final layout
are given in the following table. Insertion is the latest arrival with
the 5% late derate; skew and spread use each pin's midpoint of early and
late. Capture gives the func figures.

======  =======  ==========  =========  =====  =====  ======
Mode    Corner   Clock       Insertion  Skew   Mean   Spread
======  =======  ==========  =========  =====  =====  ======
func    SS       tx_clk      145.1      18.8   119.5  4.6
func    SS       orx_clk     157.4      19.4   130.8  4.0
func    FF       tx_clk      81.7       11.3   68.7   4.0
func    FF       orx_clk     87.3       12.7   72.1   4.0
shift   SS       scan_clk    157.4      31.6   120.3  14.5
shift   FF       scan_clk    87.3       17.1   69.0   7.1
======  =======  ==========  =========  =====  =====  ======

Times are in ps. Every figure is within the limits of 350 ps insertion,
80 ps skew and 25 ps port spread.

4 Routing
=========

Three runs changed the flow before the route closed clean:

* The first detailed route stopped with DRT-0073: 420 pins of the tables
  lay on no M4 track, because the tables were placed with ``-exact`` off
  the 48 nm grid. place_macro now puts them on track.
* The next route left 395 markers, all M4 spacing at the sensitivity
  table's pins (x = 25.7 um). An M5 track fell inside those pins, and its
  vias met the ends of the table's supply bars. The channel between the
  tables became 5.032 um, which puts both tables' pins between the same
  M5 tracks.
* After the repairs by mode the sign-off's router check found 34 markers
  and 4 shorts beside the same table, which the router's own check did
  not report. The repair sessions had read the database, extracted it and
  rerouted, and their routes dropped M5 vias into the 0.1 um strip between
  the pins and the table's obstruction. Each memory now has an M5
  obstruction over that strip (supplies excepted), each stage hands on its
  parasitics as SPEF instead of extracting the routed database, a mode
  that meets timing is not rerouted, and any marker stops the flow.

The final global route had no overflow: 11 gcell edges exceed the
capacity as reduced by the 25% adjustment, and all have free tracks. The
detailed route and the final check have no marker, and check_wiring finds
no fault. Wire length is 62,712 um, half of it on M2 and M3.

5 Sign-off
==========

Six whole runs were made, one at a time. Their results are given in the
following table, with the changes between them from sections 3, 4 and 8. F4
ran on the layout rebuilt after scan_en was repaired in every stage,
which came out the same, and gave F3's results.

=====================  ================  ================  ================  ================  ================
Check                  F1                F2                F3, F4            F5                F6
=====================  ================  ================  ================  ================  ================
slack, setup / hold    +23.6 / +8.5 ps   +24.8 / +11.0 ps  +23.2 / +9.9 ps   +24.9 / +11.4 ps  +30.0 / +9.6 ps
clocks                 slew 107 ps at    pass              pass              pass              pass
                       TT, port skew 57
routing, lvs, drc      pass              34 markers, 4     pass              pass              pass
                                         shorts
structure              latch, scan_out   latch             latch             pass              pass
                       drivers
crossings              scan_out[3]       scan_out[3]       scan_out[3]       pass              pass
exceptions             pass              pass              pass              pass              pass
sdc                    unmatched         unmatched         unmatched         unmatched         pass
bench and after        fail (RTL)        pass              pass              pass              pass
record                 no row            no row            no row            written           written
verdict                FAIL              FAIL              FAIL              OPEN              PASS
=====================  ================  ================  ================  ================  ================

For F5 the lockup latch ``scan_lockup_3_0`` is listed under ``[[allow]]``,
and the segment ports are timed against the clock of the flop that they
meet, so scan_out[3] is held to orx_clk outside shift. The bound from
orx_clk to tx_clk then matched no path, which the exceptions check
failed once, and was removed. F1's bench failure (LAG 10 for 8) came from
the RTL of that time and passed from F2 on.

F5 ended on SIGNOFF OPEN, with ``sdc:unmatched`` on its pending row: the
branch's limits of that time bound tx_clk_*, orx_clk_* and scan_clk_*
without ``optional = true``, and the branch has no clock gate or mux to
make them. The corrected limits bind tx_clk and orx_clk by name in func
and capture and scan_clk in shift at the tester's 10 ns with 300 ps of
setup uncertainty. F6 times shift so (``constraints/dpd_branch/clocks.sdc``,
shift budgets of 5,000 ps), and its layout was rebuilt with every session
of the flow timing gate inputs apart (section 8). It ends on SIGNOFF PASS:

::

  SIGNOFF PASS dpd_branch: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Every mode meets setup and hold at SS, TT and FF. The worst figures of F6
by mode are given in the following table.

=======  ============  ===========  ============  ===========
Mode     Setup SS ps   Hold SS ps   Setup FF ps   Hold FF ps
=======  ============  ===========  ============  ===========
func     +30.0         +34.3        +282.6        +9.6
shift    +4,410.3      +34.3        +4,557.8      +9.6
capture  +30.0         +34.3        +282.6        +9.6
=======  ============  ===========  ============  ===========

TNS is zero in every mode. Power is 22.1 mW (17.2 mW of it the tables)
and the static drop 0.91%, within the branch's 1%. The clock skew that
sign-off gives is 13.7 ps, its port skew 10.2 ps and its clock slew
25.5 ps. Wire length is 63,218 um. No cell is SLVT
(``scripts/vt_share.py``). F5's figures, for comparison: setup +24.9 ps,
hold +11.4 ps, clock skew 15.5 ps, port skew 10.5 ps, 64,712 um of wire.

6 Views
=======

The LEF and the SS, TT and FF Liberty views were written from the final
database, one corner a session, with the constraints' driving cells left
out. The model's clock tree paths at SS are 90 to 148 ps on tx_clk.

7 Not checked
=============

The flat timing of the top with both copies (``flat_timing.rst``) reads
the branches' hold inside the top; the branch's own FF hold of F6 is
+9.6 ps.

8 Capture timing in the layout flow
===================================

The eco stage times each mode of dpd_branch on the routed database in a
session of its own, with the flow's own SPEF. On the F5 layout its capture
session read -106.9 ps of setup at SS on the complex product, where
sign-off and the flat timing read +24.9 ps. Func read +19.8 ps in the same
stage. The flow's reading was wrong, and the layout was never short of
setup in capture.

8.1 Cause
---------

By default, the layout tool's delay calculation counts the inputs of a
gate that carry one signal as switching together, and adds delay to the
arc for it. Sign-off's timer has no such term. In func the term costs
under 1 ps on the worst paths. With test_mode held at 1 and scan_en at 0
the tool counts 4,074 such gates, against 2,080 in func, and these include every gate of the multiplier paths from
``u_gain_q.g[12]``. The same cells on the same arcs, with the same load
and nearly the same input slew, then take 25% to 45% longer in capture
than in func. That cannot be physical. The two modes differ only in
test_mode, and no input of those gates is constant in either mode.

The constraints, libraries and clock trees were ruled out. Both sessions
read the same ``capture.sdc`` (tx_clk 904.22 ps, orx_clk 1808.44 ps,
setup uncertainty 27.13 and 54.26 ps, hold 8 ps, derates 0.95 and 1.05,
0.90 and 1.10 on the tables) and the same SS Liberty files, LVT and RVT.
The value that the scan_en repair sets back in capture is 0, as the
constraints set it, and the reading is the same before and after. The
parasitics differ, since the flow reads its own extraction and sign-off
extracts afresh, but they account for 7.5 ps of the gap.

8.2 Evidence
------------

The worst path of each session at SS in capture is given in the following
table. Times are in ps, and the arrivals are those of the clock pins.
On the flow's endpoint the two sessions agree on both clock arrivals to
0.3 ps, so the whole gap lies in the data path.

=====================  =======================  =======================
Item                   Flow, before the fix     Sign-off (F5)
=====================  =======================  =======================
Startpoint             u_gain_q.g[12]           u_gain_q.g[12]
Endpoint               u_complex_mult.          u_complex_mult.
                       xq_gq_lo[21]             xi_gq_lo[23]
Launch clock arrival   133.2                    133.1
Data arrival           1072.7                   940.9
Capture clock arrival  1017.8                   1018.9
Uncertainty            -27.1                    -27.1
Reconvergence credit   +7.3                     +7.3
Library setup          -32.2                    -33.3
Required               965.8                    965.8
Slack                  -106.9                   +24.9
=====================  =======================  =======================

Sign-off gives the flow's endpoint ``xq_gq_lo[21]`` +37.0 ps from the
same register, with a data arrival of 928.7 ps. The flow's path runs
through ``u_complex_mult._4502_`` (OR2x6), which sign-off does not find
critical. Lines of the reports on shared cells are given below, from the
flow's capture session, its func session and sign-off's reading redone in
step 10 of the next table (columns: load, slew, delay, time).

::

  flow capture  2.3  32.4   78.8  798.0 v u_complex_mult._4842_/Y (AO32x1_ASAP7_75t_L)
  flow func     2.3  30.5   62.1  720.0 v u_complex_mult._4842_/Y (AO32x1_ASAP7_75t_L)
  sign-off      2.3  30.1   61.6  714.9 v u_complex_mult._4842_/Y (AO32x1_ASAP7_75t_L)

  flow capture  2.4  91.9  120.3  719.0 v u_complex_mult._4838_/SN (FAx1_ASAP7_75t_L)
  flow func     2.4  89.6   96.7  657.7 v u_complex_mult._4838_/SN (FAx1_ASAP7_75t_L)

  flow capture  1.4  19.7   60.3 1072.5 ^ u_complex_mult._4961_/Y (XOR2x2_ASAP7_75t_L)
  flow func     1.4  18.4   41.5  940.7 ^ u_complex_mult._4961_/Y (XOR2x2_ASAP7_75t_L)
  sign-off      1.3  18.1   41.3  928.4 ^ u_complex_mult._4961_/Y (XOR2x2_ASAP7_75t_L)

The flow's figure was reproduced in a session of the layout tool on the
routed database, and one item was then changed at a time. The readings
are given in the following table, as the worst setup slack at SS in
capture.

====  ===================================================  ========
Step  Session                                              Setup ps
====  ===================================================  ========
1     As the eco stage runs it (eco_shift, its SPEF,       -106.9
      SS and FF)
2     SS alone                                             -106.9
3     eco_capture or final database                        -106.9
4     scan_en lifted and set again, as the repair does     -106.9
5     Sign-off's SPEF                                      -99.4
6     test_mode held at 0, capture's clocks otherwise      +19.8
7     scan_en held at 1 with test_mode at 1                +19.8
8     Gate inputs timed one by one, the flow's SPEF        +19.8
9     As step 8, with sign-off's SPEF on the final         +24.7
      database
10    Sign-off's reading redone in openroad, on its own    +24.9
      layout and SPEF
====  ===================================================  ========

Step 9 gives ``xq_gq_lo[21]`` exactly sign-off's +37.0 ps. Func with
test_mode held at 1 reads -106.9 ps, as capture does.

8.3 Fix
-------

The eco sessions now time each input of a gate on its own, as sign-off
does, through a hook in ``tools/``. Setup is repaired in capture as well
as in func, and a capture session that misses setup is no longer taken as
clean. Shift keeps hold repair alone. The three eco sessions were run
again on the routed database of F5, and their readings are given in the
following table in ps. Hold is the worst of SS and FF.

=======  ============  ============  ===========  ===========
Mode     Setup before  Setup after   Hold before  Hold after
=======  ============  ============  ===========  ===========
shift    +19.8         +4385.2       +12.0        +12.0
capture  -106.9        +19.8         +5.6         +10.1
func     +19.8         +19.8         +10.1        +10.1
=======  ============  ============  ===========  ===========

Shift reads +4385.2 ps after because its clock has since become the
tester's 10 ns. Capture hold also comes to func's figure, because the same
term had made some early edges faster. Every mode is clean, so the stage
copies the routed database unchanged (eco_func.odb and its SPEF are
identical to F5's), and the layout that F5 signed off stands. The worst
capture path is now ``s7_sens_word[61]`` to ``u_gain_q.therm_lo[19]``, the
same as in func. The 5 ps that remain between the flow's +19.8 ps and sign-off's
+24.9 ps come from the parasitics (step 9), in both modes.

8.4 Rebuilt layout, run F6
--------------------------

The term was then turned off in every session of the flow (``read_design``
in ``flow/common/setup.tcl``), not in the eco sessions alone, so that
placement, the trees and the routed repairs time as sign-off does, and the
branch was rebuilt from its floorplan. The eco sessions of the rebuilt
layout read +23.5 ps of setup in func and in capture and +10.9 ps of hold,
and found nothing to repair. Sign-off run F6 reads +30.0 ps of setup in
both modes (section 5).

8.5 Not checked
---------------

The setup repair in capture was run only against capture's constraints
with 40 ps more setup uncertainty, where it read -20.2 ps, rerouted with
no marker, and found no change that paid. It has not yet mended a real
capture miss. Why the tool counts twice as many gates with inputs that
switch together under capture's case analysis was not traced further.
