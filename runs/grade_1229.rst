.. ---------------------------------------------------------------------------
.. grade_1229.rst : the 1228.8 MHz speed grade of both levels
.. ---------------------------------------------------------------------------

=====================================================
Bayamo-DPD 1228.8 MHz speed grade, release 1.3 record
=====================================================

Release 1.3 adds a speed grade for the SoC's faster product: tx_clk at
1228.8 MHz (813.80 ps) and orx_clk at 614.4 MHz (1627.60 ps), hclk and
scan_clk as in the base grade. Its levels are ``dpd_branch_1229`` and
``bayamo_dpd_1229``, built from the same RTL and testbench as the base
grade (release 1.2) into ``build/dpd_branch_1229`` and
``build/bayamo_dpd_1229``, in the base grade's die with its pin places.
No RTL changes. The plan is Bayamo-DPD architecture, section 10, and the
review of the plan is the design review, section 3.

.. image:: bayamo_dpd_1229_qt3.png
   :alt: the grade's routed top of run QT3, with the two branches on the east edge

The picture is run QT3's layout, drawn by the final picture rule of the
Makefile at commit c666f81. ``bayamo_dpd_1229_final.png`` now shows
release 1.4's run QT6.

1 How the grade is built
========================

* Constraints. Each level keeps one set of constraints by mode, clock and
  interface. The periods and setup uncertainties of each grade stand in
  ``constraints/grade.sdc``, chosen by GRADE (the flow's environment, and
  sign-off's ``[[mode]] vars``); crossing bounds, port budgets that are a
  share of a period and the scan_en constraints are computed from them.
  ``make constraints-base-check`` reads the base grade's constraints back
  through the timer on release 1.2's layouts, from this tree and from
  release 1.2's, in every mode of both levels, and finds them equal (six
  files, 10,495 lines, compared as sets of lines since the timer writes
  the memories' derates in no fixed order); its fault target reads them at
  the grade and sees them differ.
* Flow. The grade is a setting: GRADE=1229 makes ``flow/common/setup.tcl``
  read ``flow/MODULE/grade_1229.tcl`` after the level's settings. That
  file sources the generated outline (``grade_1229_outline.tcl``, written
  by ``scripts/outline_from_def.py`` from the base grade's routed DEFs of
  runs F8 and TE2), frees SLVT cells for repair, adds SLVT fill, sets the
  scan_en tap and delay chain at the top, the spare clusters and the
  views' guards. The base grade's stage inputs are unchanged, and its
  rebuild at HEAD gives release 1.2's DEFs (``make release-1.2-check``).
* Outline and pins. The grade's die, core, branch outline and pins are
  the base grade's: the floorplan places every signal pin from the list,
  and the hand-off's pin check finds all 300 top pins and 360 branch pins
  equal to the base grade's LEFs.

2 Trial netlist and placement
=============================

Both levels were synthesized at the grade's clocks and placed on the base
grade's floorplan with scan flops, clock gates, the 5% derates and the
grade's uncertainty, with ideal clocks (runs QS1 to QS6, QP1 and QP2, at
commits fd16453 to 946d223). The synthesis trials are given in the
following table; area is synthesis's own estimate.

=====  ==========  =================================  ======  ========  ====  ===============
Run    Level       Synthesis                          Cells   Area um2  SLVT  Starting util.
=====  ==========  =================================  ======  ========  ====  ===============
(F8)   dpd_branch  base grade, LVT and RVT, medium    12,489  2,334.6   0%    55.0%
QS1    dpd_branch  LVT and RVT, medium effort         14,052  2,464.4   0%    not placed
QS2    dpd_branch  LVT, RVT and SLVT, medium          13,117  2,389.6   20%   56.3% (fails)
QS3    dpd_branch  LVT, RVT and SLVT, high effort     12,673  2,351.6   14%   55.4%
(TE2)  bayamo_dpd  base grade, LVT and RVT, medium    22,975  5,549.0   0%
QS4    bayamo_dpd  LVT and RVT, medium effort         23,255  5,579.6   0%    not placed
QS5    bayamo_dpd  LVT, RVT and SLVT, medium          22,950  5,548.1   5%
QS6    bayamo_dpd  LVT, RVT and SLVT, high effort     22,871  5,540.1   4%    53.5%
=====  ==========  =================================  ======  ========  ====  ===============

Without SLVT cells synthesis met 814 ps only with 5.6% more area in the
branch, past the floorplan's band (G1). With them at medium effort the
branch grew 2.4%, to 56.3% starting utilization, one point and a third
over the 55%; high effort brought it to 0.7% and 55.4%. The grade
therefore synthesizes at high effort with SLVT cells allowed, and repair
may add more SLVT cells where a path misses.

The placements of QS2 and QS5 (runs QP1 and QP2, no spares yet) and of
the full pass's netlists QS3 and QS6 with the spares (QP3 and QP4) gave
these worst setup slacks at SS, with the trees estimated as ideal, in ps.

====  ==========  ===============  ===============  ==========
Run   Level       tx_clk tree      orx_clk tree     hclk tree
====  ==========  ===============  ===============  ==========
QP1   dpd_branch  +30.4            +557.0           -
QP2   bayamo_dpd  +147.4           +99.8            +223.2
QP3   dpd_branch  +29.5            +556.7           -
QP4   bayamo_dpd  +22.0            +44.4            +96.1
====  ==========  ===============  ===============  ==========

The 20 worst setup endpoints of each clock at SS, by unit
(``scripts/worst_paths.tcl``, ``build/LEVEL_1229/place_worst.rpt``), on
QP3 and QP4:

* Branch, tx_clk (+29.5 to +37.0 ps, 18 to 21 cells deep): the trap
  accumulators (``u_trap`` to itself, 4), the complex products
  (``u_gain_q`` and the branch's registers into ``u_complex_mult``, 9),
  the gain sums (``u_trap`` and ``u_therm`` into ``u_gain_i`` and
  ``u_gain_q``, 4) and the thermal tracker (3). What limits them is logic
  depth: carry-save sums of 16-bit products, on which synthesis already
  put SLVT cells (8 of the 22 cells of the worst path, the rest LVT and
  RVT; ``place_paths_ss.rpt``). The plan's arithmetic (G3) found the
  complex products about 64 ps short with the base grade's cells; with
  SLVT cells on these paths they meet the clock with 30 ps.
* Branch, orx_clk: only the table write port (+556.7 ps and more), which
  limits nothing.
* Top, tx_clk tree (+22.0 to +30.0 ps, up to 22 cells deep): all in the
  transmit front end (``u_tx_front``), the partial products and the
  envelope squares (``pp_q_high``, ``e3``). Depth limits them as in the
  branch; 14 of the worst path's 20 cells are SLVT.
* Top, orx_clk tree, treated as a class of its own (+44.4 to +59.5 ps, 33
  to 45 cells deep): the shadow registers into the sample fetch
  (``u_shadow_orx`` to ``u_engine.u_sample_fetch``, 7), the sample fetch
  into the alignment and update units (5), the alignment unit's sum
  (``u_engine.u_align``, 4) and the update unit's products (4). The plan
  expected the alignment sum 35 ps short; on the grade's fresh layout,
  with SLVT cells, it keeps about 50 ps.
* Top, hclk tree: the register block to the ports (+96.1 ps and more).

Placed setup was at least 0 ps on both fast clocks before clock tree
synthesis at both levels, as G3 requires, so no RTL change was needed and
none was made. The placement is timing-driven and repair sizes cells and
takes SLVT masters on the paths that miss; the memories and branches keep
the base grade's places beside their pins. No path missed after the tree
or after routing, so neither useful skew nor a move of registers or
macros was needed, and none was made.

3 Full pass
===========

The full pass (commits 326a7dc to d878f34) added the spares at
placement, built the trees, routed and repaired by mode, with every
stage's database saved. Setup at SS on the fast trees by stage, in ps
(the layout tool's own reports, ``build/LEVEL_1229/STAGE_timing.rpt``):

==========  =========  =====  =====  ======  =====  =========
Level       Tree       Place  CTS    Global  Final  Sign-off
==========  =========  =====  =====  ======  =====  =========
dpd_branch  tx_clk     +29.5  +10.9  +5.5    +14.6  +18.1
bayamo_dpd  tx_clk     +22.0  +94.0  +84.9   +90.7  +95.1
bayamo_dpd  orx_clk    +44.4  +46.3  +69.2   +85.3  +96.7
==========  =========  =====  =====  ======  =====  =========

The branch lost 19 ps to its tree's skew and recovered some in routing;
the top gained on tx_clk once the tree and repair had run, since the
placed figure came before any repair of the front end. Neither level had
overflow at global route, and the routed databases have no marker.

* Spares. Release 1.2's 17 kinds a cluster, with its names, go in at
  global placement on a 14 um checkerboard (``flow/common/hooks/
  spares_place.tcl``), are fixed once placement is done
  (``spares_fix.tcl``; unfixed, the later legalizations pushed the table
  channel's clusters up to 10 um and the routed distance rose to 22.25
  um) and are listed at finish (``spares_list.tcl``): 19 clusters and 380
  cells (42.38 um2) in the branch, 46 clusters and 920 cells (102.61 um2)
  at the top. The spare distance check passes at both levels: the branch's
  farthest cell is 15.58 um from a spare of some kind, and at the top no
  cell outside the 1.9 um strip east of the branches is beyond 20 um; that
  strip, 0.62 um wide beside the branches' keep-out, stays an allowed
  region as in release 1.2 (32 of its 66 cells over the bar, up to 49.65
  um). Release 1.2's check failed at both levels.
* Scan. 16 chains at the top, ordered by domain with lockup latches at
  the crossings, and four segments in each branch, as in the base grade;
  the chain check and the flush pass (section 5).
* scan_en tree (G2). The synchronizers' tap beside the port buffer and
  six BUFx2 ahead of the SE tree are built at placement, before scan_en's
  repair. On the clock-tree databases the scan_en check gives a worst
  rise hold after the last capture pulse of +46.9 ps, and on the routed
  layouts +42.4 ps (top, FF), so the release 1.1 sizing holds at the
  grade and was kept.
* Clock trees. Insertion at SS is at most 324.9 ps (tx_clk tree, func and
  capture) against the 350 ps cap, skew at most 37.6 ps against 80, and
  the port registers lie within 9.4 ps of their mean arrival against 25
  (``build/bayamo_dpd_1229/clocks.rpt``). The tree settings are the base
  grade's; no tree was grown for setup.
* Views. With the base grade's guards the hand-off found the grade's
  views up to 1.18 ps optimistic against flat timing; the grade sets its
  own (the grade's settings, section Views), and all 36 arc items pass.
  The change of the branch's guards moved the top's layout, since the top
  is placed against the branch's views.

4 Sign-off
==========

Both levels were signed off from commit d878f34 with ``--record``: run QF2
(dpd_branch_1229) and run QT3 (bayamo_dpd_1229), in func, shift and
capture at SS, TT and FF. Their figures are in ``runs/signoff.csv``.
Earlier whole runs were QF1 (commit 326a7dc, the same branch layout, 27
items passed and only the record missing) and QT1 (commit 37a382f, the
layout before the views' own guards: every layout and timing item passed,
gatesim failed on reset_tx before its pending rows were written, and
levels failed on the branch's unrecorded report). A run at d878f34 (QT2)
had its power, drop and levels items end in errors, because a second
sign-off of the branch, started by hand while it ran, emptied the
branch's report folder; it is not used.

QF2, as the sign-off command printed it (times left out):

::

  PASS  lock 3 of 3       PASS  design 14 of 14    PASS  size 2 of 2
  PASS  structure 7 of 7  PASS  placement 4 of 4   PASS  grid 7 of 7
  PASS  equiv 6 of 6      PASS  bench 5 of 5       PASS  crossings 5 of 5
  PASS  routing 5 of 5    PASS  macros 7 of 7      PASS  coverage 3 of 3
  PASS  lvs 7 of 7        PASS  parasitics 3 of 3  PASS  electrical 19 of 19
  PASS  corners 14 of 14  PASS  slack 54 of 54     PASS  gatesim 2 of 2
  PASS  constrained 26    PASS  clocks 21 of 21    PASS  exceptions 3 of 3
  PASS  sdc 30 of 30      PASS  drc 3 of 3         PASS  mutants 2 of 2
  PASS  power 4 of 4      PASS  ir 2 of 2          PASS  rtl 7 of 7
  SIGNOFF PASS dpd_branch_1229: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

QT3's open items and verdict:

::

  OPEN  coverage     1 of 2 items passed
        error run: run test=reset_tx of bayamo_tb does not pass: BENCH FAIL reset_tx
        cycle 44646 (36073.968 ns): sample of cycle 44632: main 1 80000b25 peak 1 ...
  OPEN  bench        17 of 18 items passed
        fail run/test=reset_tx: BENCH FAIL reset_tx cycle 44646 (36073.968 ns): ...
  OPEN  mutants      0 of 1 items passed
  OPEN  gatesim      22 of 24 items passed
        fail synth/test=reset_tx: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
  SIGNOFF OPEN bayamo_dpd_1229 (not signed off): 25 passed; open: bench, coverage,
  mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Every other item of QT3 passed: lock, design, placement, grid, size,
structure, routing, crossings, lvs, equiv, parasitics, electrical, slack
(63 items), corners, macros, power, drc, ir, constrained, exceptions,
clocks, sdc, rtl, levels (the branch's report of the same GDS says PASS)
and goals (die area 19,450.1 um2 against 19,500, latency, skew and
adaptation). Setup is +95.1 ps and hold +12.1 ps at the top, +18.1 ps and
+6.7 ps in the branch, the worst over every mode and corner.

The failing run is the locked testbench's reset_tx, at 808 ps (design
review H4; Bayamo-DPD release notes, section 4): the tx_clk reset task expects samples
dropped until four cycles after the counter starts, while at 808 ps the
shadow reload, which hclk raises while the reset is still held, lands at
the first tx_clk edge after the reset and three samples pass with g =
1.0, as the specification allows. The rows of ``signoff/pending`` give
the cause and the lines of the testbench. The grade's top is therefore
not signed off.

The base grade was signed off again at HEAD (commit 10bcd84) on its
rebuilt layouts, release 1.2's: runs F9 (dpd_branch, SIGNOFF PASS, 30
items) and TE3 (bayamo_dpd, SIGNOFF PASS, 31 items), with the figures of
runs F8 and TE2.

5 Own checks
============

The project's own checks were run on the layouts of runs QF2 and QT3 at
commit e41ea08 (``make GRADE=1229 TARGET``, with the grade's folders,
periods and SLVT libraries), and all passed:

========================================  ===========================================================
Check                                     Result
========================================  ===========================================================
measure-branch, measure-top               clocks: 0 figures failing (insertion at most 317.3 ps at
                                          SS, skew 33.7 ps, port registers within 15.6 ps); chains:
                                          16 chains of 504 and 505 flops, every SE pin on scan_en,
                                          every listed spare as listed; SLVT 9.8% top, 15.4% branch
flush-branch, flush-top                   5 and 17 passed
flat-timing                               12 passed: setup +18.1 ps (func and capture, SS), hold
                                          +11.4 ps (FF)
occ-gate, occ-sweep                       passed at 808 ps (the controllers' pulse checks, the timed
                                          sweep at SS and FF)
scan-en-timing                            162 of 162 at SS, TT and FF; periods 813.80 and 1627.60 ps
                                          and gap 4,882.80 ps printed; worst rise hold after capture
                                          +42.8 ps (FF, branch pins)
scan-en-timing-cts                        162 of 162 on the clock-tree databases; worst rise hold
                                          after capture +45.4 ps (FF, branch pins)
spare-distance-branch-1229, -top-1229     4 and 4 passed (branch 15.58 um at most; top none beyond
                                          20 um outside the allowed strip)
scripts/xprop_reset.sh                    6 passed
feed points (``scripts/feed_points.py``)  2 passed: 340 VDD and 345 VSS crossings, as configured
ir-drop-sum                               VDD 1.02% + 1.78% = 2.80%, VSS 0.93% + 1.64% = 2.57%,
                                          against 3%
check-dpd_branch_1229, -bayamo_dpd_1229   55.4% and 53.5% starting utilization, within the bands
========================================  ===========================================================

The fault targets of the grade's checks were run and fail as they must:
``spare-distance-fault-1229``, ``spares-list-fault-1229``,
``constraints-base-check-fault``, ``release-1.2-check-fault``, and the
own checks' faults with GRADE=1229 (run on a copy of the grade's layouts
of commit 326a7dc, in a build folder of its own).

6 What the grade costs
======================

The cost of the grade against the base grade is given in the following
tables, each figure from the sign-off run named in its column (the base
grade's at HEAD, F9 and TE3, on release 1.2's layouts) and from the
level's layout folder; ``make cost-tables`` writes them
(``scripts/cost_table.py``). Setup is at SS and hold at FF, the worst of
each capturing clock; insertion and skew are the project's clock
measurement at SS.

dpd_branch:

.. include:: grade_1229_cost_dpd_branch.rst

bayamo_dpd:

.. include:: grade_1229_cost_bayamo_dpd.rst

Three causes account for the largest differences. Power rises by 9.8 mW
at the top and 2.9 mW in each branch, nearly all of it the memories,
whose figures the grade's limits scale with the access rate (4 and 2 mW
to 4.45 and 2.23 mW) and which the bench clocks at 808 ps; the logic's
own dynamic power rises by about a tenth with the clock. Leakage rises by
a third (0.73 to 0.96 mW at the top, 0.34 to 0.48 mW in a branch) with
the SLVT cells, 9.8% of the top's cells and 15.4% of the branch's. The
top's setup margin grows (orx_clk +40.6 to +96.7 ps) and its wire length
and hold buffers fall, because the grade's top is laid out afresh from
the RTL with timing-driven placement, where the base grade's is release
1.1's patch of release 1.0, whose patch cells cost the alignment sum
100 ps; the branch, laid out afresh in both grades, keeps 12 ps less
setup at the shorter period.

7 Not run, and weaknesses
=========================

* The grade's top is not signed off: the locked testbench's run reset_tx
  fails at 808 ps (section 4), and coverage, mutants and gatesim are
  open with it.
* The grade's sign-off of the metal-only trial was not run (runs ET2 to
  ET4 are the stage's own figures).
* ``make signoff`` and the release runs from a clean clone are recorded
  in the release 1.3 record.
* The own checks' fault targets with GRADE=1229 were run on the grade's
  layouts of commit 326a7dc, before the views' own guards moved the top's
  layout; the checks themselves were run on the final layouts.
* The placements of runs QP1 to QP4 are timed with ideal clocks, which
  the stage's report calls estimated trees; the tree's own skew cost the
  branch 19 ps from placement to the clock tree stage.
* The views' guards of the grade were reasoned from one layout's
  residuals, as the base grade's were; a new layout can leave other
  residuals, which the hand-off check would show.
* The weaknesses that release 1.3 lists for the grade's benches,
  spares, checks and hand-off (Bayamo-DPD release notes, section 4) hold
  here too.
