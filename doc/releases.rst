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
``bayamo_dpd_1229``) runs it at 813.80 ps from the same RTL. Each release is
tagged in the local repository, and its release runs are made in a clean
clone of its commit with an empty cache folder as ``build/`` and an empty
HOME. The sign-off lock item reads not applicable in such a clone, which has
no locked copy beside it, and passes in the project's folder. The releases
are listed in the following table.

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

1.2 Hand-off and integration
----------------------------

The resolved constraints gave sign-off's worst slack in every mode and
corner, and check_setup listed only the inputs bound by set_max_delay alone
(hresetn, orx_rst_n, tx_rst_n, test_occ_en[0:1]) and scan_clk in func. The
top's Liberty model lay within 4.9 ps (setup) and 6.2 ps (hold) of flat
timing at the inputs, and its outputs were optimistic by 15.6 to 42.0 ps.
``make handoff`` printed warnings of overridden recipes, since its check
target named ``handoff.mk`` twice, which was corrected after the release.
Its jobs are single-threaded, so it took 15 minutes serially and is run
with ``-j4``.

1.3 Open items and known weaknesses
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

2.2 Hand-off, integration and testbench
---------------------------------------

The views now carry the constraints' derate and sign-off's parasitics, so
the SoC no longer derates them. Their arcs lay 0.1 to 7.9 ps above flat
timing (36 items), with a fixed 4.5 ps guard on the top's late arcs. The
first ``make -j4 handoff`` stopped within a second, because it copied the
top's LEF before the views rule wrote it. Commit 02579aa, after the release,
builds the views first, and the same clone then passed at b3e6264 (667 s).
Software sees the new ID, STATUS.TIMEOUT and irq rule. The bench gained runs
timeout (beats stopped in the OBS_OFFSET skip, mid-capture and one short)
and abort_point (a tx_clk reset swept over 30 orx_clk edges, of which 10
left a partial bin on release 1.0), and reset_tx checks one outcome.

2.3 Open items and known weaknesses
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

3.2 Hand-off, integration and testbench
---------------------------------------

The hand-off's check_setup found unclocked registers only at the 46 listed
spare flip-flops (70 items), and the arcs lay 0.1 to 6.6 ps above flat timing. A
fix in metal only is made as the integration notes describe. Run timeout
checks the RTL's bounds, and run scale kills mutants 18 and 20.

3.3 Open items and known weaknesses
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

==========================  ==========  ==========  ============  =============
Figure                      Top, base   Top, grade  Branch, base  Branch, grade
==========================  ==========  ==========  ============  =============
Setup, worst, SS            +40.6 ps    +95.1 ps    +30.0 ps      +18.1 ps
Hold, worst, FF             +13.7 ps    +12.1 ps    +9.6 ps       +6.7 ps
SLVT share                  0%          9.8%        0%            15.4%
Power at the workload, SS   77.48 mW    87.32 mW    22.11 mW      25.05 mW
Static IR drop              1.57%       1.78%       0.91%         1.02%
==========================  ==========  ==========  ============  =============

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

4.2 Hand-off, integration and metal-only trial
----------------------------------------------

The grade's views go to ``build/handoff_1229``, with arcs 0.31 to 9.08 ps
above flat timing. Both levels' abstracts match the base grade's in outline
and all 300 top and 360 branch pins (``handoff-pins-fault`` fails on a moved
pin), so the grade fits the base grade's slot. Runs ET2 (M2 and M3) and ET3
(each net on its own layers, with a layer check after the route) laid the
trial onto the grade's top, and keeping M2 and M3 spared no mask and cost a
route round (Bayamo-DPD metal-only ECO trial record, 1228.8 MHz grade). The
stage learned to pass GRADE to each of its steps, lift the spares' dont_touch
for the edits, stop on a master without a view and check the periods. ET4,
on the released layout, routed 33 nets (setup +417.7 ps, hold +15.7 ps),
METAL ECO PASS.

4.3 Open items and known weaknesses
-----------------------------------

* bayamo_dpd_1229 was not signed off. Closed in release 1.3.1 by the
  corrected tx_clk reset check (run QT4).
* The trial's sign-off on the grade was not run and has no configuration,
  its GDS, views and hand-off were not written, and ET2 and ET3 are not rows
  of the runs table. Open at release 1.4.
* The router keeps a layer range only as far as it can, and the layer check
  stops the stage after a breach instead of routing again. The repair path
  was not exercised on the grade. Open at release 1.4.
* The grade's fault targets ran on 326a7dc's layouts, before the views'
  guards moved the top, and QP1 to QP4 are timed with ideal clocks (the tree
  then cost the branch 19 ps).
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

5.2 Runs
--------

F10, TE4, QF3 and QT4 (2a23857) end on SIGNOFF PASS with 30, 31, 28 and 29
items on the layouts of F8, TE2, QF2 and QT3, and QT4 recorded QT3's
figures again. At 808 ps the top passes 12 of 12 runs and the branch 5 of 5.
The clean clone gave every DEF and GDS of the runs of record, with the
results given in the following table (Bayamo-DPD release 1.3.1 record).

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

5.3 Open items and known weaknesses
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
0.30 ps, the top's early arcs up to 0.14 ps at FF), while the grade's passed.
Commit 52319f7 raised the base grade's guards by 0.5 ps and the top's early
share to 0.9%. Run TE7 on the new views passed sign-off but put the
branches' orx_clk port registers 25.7 ps from the top's mean, and it was
withdrawn. A guard on the hand-off's copy alone failed the check that the
views are those that sign-off read. Two LVT BUFx2 at the pins put the final
layout 27.2 ps behind, and one RVT BUFx2 gives 23.2 ps in the trial and 19.2
ps in run TE8 (8121721). The grade's layouts did not change.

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

In the release clone the hand-off passed at each grade with the resolved
constraints read back (102 items), the views' arcs against flat timing (36)
and the LEF against the GDS (27), and the grade's pins matched the base
grade's (18). Both grades' abstracts match release 1.3.1's, so release 1.4
takes its slot at either grade. Every gate's test pin is on scan_en, the flush passes at
all four levels, and ``make scan-gates-fault`` fails it with the pins tied
low (finding K2). Sign-off's draws with seeds 1 to 3 on the gated RTL
(a70e63f) meet both bars. Both branches' netlists are proved against the RTL,
and ``make equiv-units`` proves each unit of the top alone (20 jobs, exit 0
in 68 s, with ``equiv-units-fault`` ending in exit 1).

6.5 Open items and known weaknesses
-----------------------------------

The items of sections 1.3, 2.3, 3.3, 4.3 and 5.3 marked open at release 1.4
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

Release 1.4.1 is the documentation release of release 1.4. The README is
short, these notes hold the history, and the integration notes, hand-off
views and testbench notes are written for release 1.4 at both grades. The
design files are release 1.4's, every final DEF and GDS hashes as
``runs/release_1_4.sha256`` lists, and the runs of record stay F12, TE8, QF5
and QT6 with ET6. The commits after a424e4b add these:

* a93afd3, a unit equivalence job for branch seed 3, 103 (first_pipe kept
  through reset). The mutant is equivalent by reasoning, because the reset's
  window start reloads the window sum by the third edge, before any window
  can end. The job ends in exit 1 on a trace with unequal product registers,
  so it stays outside ``make unit-mutant-proofs`` and a listed miss.
* f1bb03c, the unit bench ``engine_tb`` of the engine's command status, which
  kills grade top seed 2, 109. The mutant shows only when an orx_clk reset
  comes while a timed-out command's answer is held, which the locked run
  timeout does not do, so sign-off's draw still counts it a survivor.
  ``tb/run_unit.sh`` checks that the bench fails on it.
* 8805db9, the record of release 1.4's release runs.

7.1 Open items and known weaknesses
-----------------------------------

The items of section 6.5 stand, but for mutants 109 and 103 as section 7
gives them.

7.2 Release record
------------------

The commit, tag and CI run of release 1.4.1 are given by its release record,
``runs/release_1_4_1.rst``.
