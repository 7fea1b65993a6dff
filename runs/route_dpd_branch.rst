.. ---------------------------------------------------------------------------
.. route_dpd_branch.rst : dpd_branch from placement to routed GDS and views
.. ---------------------------------------------------------------------------

===============================
dpd_branch routing and sign-off
===============================

dpd_branch was taken from its placement through scan stitching, clock
trees, global and detailed routing, the last repairs by mode, fill, GDS and
its timing views (``make final-branch gds-branch views-branch
measure-branch``). The final layout signs off but for three items, two of
them in the sign-off configuration and one in the record of runs
(section 5). It is drawn in ``dpd_branch_final.png``.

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

Five whole runs were made, one at a time. Their results are given in the
following table, with the changes between them from sections 3 and 4. F4
ran on the layout rebuilt after scan_en was repaired in every stage,
which came out the same, and gave F3's results.

=====================  ================  ================  ================  ================
Check                  F1                F2                F3, F4            F5
=====================  ================  ================  ================  ================
slack, setup / hold    +23.6 / +8.5 ps   +24.8 / +11.0 ps  +23.2 / +9.9 ps   +24.9 / +11.4 ps
clocks                 slew 107 ps at    pass              pass              pass
                       TT, port skew 57
routing, lvs, drc      pass              34 markers, 4     pass              pass
                                         shorts
structure              latch, scan_out   latch             latch             pass
                       drivers
crossings              scan_out[3]       scan_out[3]       scan_out[3]       pass
exceptions             pass              pass              pass              pass
bench and after        fail (RTL)        pass              pass              pass
record                 no row            no row            no row            written
=====================  ================  ================  ================  ================

For F5 the lockup latch ``scan_lockup_3_0`` is listed under ``[[allow]]``,
and the segment ports are timed against the clock of the flop that they
meet, so scan_out[3] is held to orx_clk outside shift. The bound from
orx_clk to tx_clk then matched no path, which the exceptions check
failed once, and was removed. F1's bench failure (LAG 10 for 8) came from
the RTL of that time and passed from F2 on.

F5 ends on SIGNOFF OPEN, with ``sdc:unmatched`` on its pending row: the
branch's limits bind tx_clk_*, orx_clk_* and scan_clk_* without
``optional = true``, and the branch has no clock gate or mux to make
them. Every mode meets setup and hold at SS, TT and FF. The worst
figures by mode are given in the following table.

=======  ============  ===========  ============  ===========
Mode     Setup SS ps   Hold SS ps   Setup FF ps   Hold FF ps
=======  ============  ===========  ============  ===========
func     +24.9         +31.5        +283.5        +12.2
shift    +24.9         +31.5        +283.8        +11.4
capture  +24.9         +31.5        +283.5        +12.2
=======  ============  ===========  ============  ===========

TNS is zero in every mode. Power is 22.1 mW (17.2 mW of it the tables)
and the static drop 0.91%, within the branch's 1%. The clock skew that
sign-off gives is 15.5 ps, its port skew 10.5 ps and its clock slew
27.4 ps. No cell is SLVT (``scripts/vt_share.py``), and LVT takes 42.4%
of the logic cells.

6 Views
=======

The LEF and the SS, TT and FF Liberty views were written from the final
database, one corner a session, with the constraints' driving cells left
out. The model's clock tree paths at SS are 90 to 148 ps on tx_clk.

7 Not checked
=============

The flat timing of the top with both copies (``flat_timing.rst``) found
+12.2 ps of hold at FF inside the branches on F5's layout, the branch's
own figure. Capture mode reads 107 ps short of setup in the layout tool
on the routed SPEF, where sign-off finds +24.9 ps; the cause was not
found, and the flow repairs only hold in that mode.
