=============================
Bayamo-DPD design review
=============================

Findings R1 to R11 came from a review of the plan before design work,
which worked concrete cases through it, and S1 to S6 from a second reading
of the plan against the requirements. R-a to R-c are the faults of
release 1.0 that release 1.1 mends in the engine and the register block,
and R-d and R-e the faults of its hand-off that release 1.1 mends in the
top's scan_en tree and in the timing views. V-a and V-b are findings of
the verification of release 1.2, which changes no RTL (section 2).
Each finding is fixed in the specification, and
each has a test or run that shows the fix. The state column says whether
that test or run has been run on the design as it stands, and with what
result.

1 Findings
==========

The findings are listed in the following table. Severity is high where the
block gives wrong samples or hangs, medium where a check or a corner case
fails, and low where a budget is off.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - R1
     - high
     - A trap burst at bin 32 feeds an 18-bit peak into a 16-bit state, which saturates, so every burst from bin 16 up looks alike.
     - p = e18[17:2], and T is a fraction of full scale on the same binary point.
     - Bench run trap, bursts at bins 8, 32 and 60.
     - passed, bench run trap at 9dc7458
   * - R2
     - high
     - A capture request one sample after the start count waits a whole counter period and breaks 4,096 cycles.
     - A 10-bit counter, start at its first match after the request, and a 512-cycle row in the budget.
     - Bench run workload, second capture, and FIGURE adapt_cycles at most 4,096.
     - passed, bench run workload at 9dc7458: adapt_cycles 3385
   * - R3
     - high
     - An orx reset flips a bank toggle that the tx side reads as a switch, and a tx reset during a publish reads the bank being written.
     - The tx side owns the bank, a four-phase request carries the bank number, samples pass through after a tx reset, and a publish-only command exists.
     - Bench runs reset_tx and reset_orx.
     - passed, bench runs reset_tx and reset_orx at 9dc7458
   * - R4
     - high
     - Full-scale input in bin 63 with large G and S_T makes the gain sum wrap, and the output changes sign.
     - The sum is formed at COEF_W + 18 bits, then rounded and saturated to COEF_W.
     - Bench run gainsum.
     - passed, bench run gainsum at 9dc7458
   * - R5
     - high
     - test_mode straight into a gate enable gives runt pulses, and the hclk mux switches while its clock is high.
     - test_mode is synchronized on each free-running clock, hclk has a gate, the mux select follows one stage later, and mode changes follow a fixed order.
     - Unit bench of the controllers, and a timed gate-level sweep at SS and FF.
     - unit bench passed; gate-level pulse tests and the timed sweep at SS and FF passed on the routed top at 9dc7458 (narrowest phase 49.89%)
   * - R6
     - medium
     - The kit's memory models OR each write into the old word and idle at unknown values.
     - Own models, in which a write replaces the word and a read during a write returns the old word.
     - Unit bench of the memory models, and bench run workload at the first publish.
     - passed, unit bench and bench run workload at 9dc7458
   * - R7
     - medium
     - A status read right after a capture request shows the old done, and the window returns stale coefficients.
     - Busy is set by the command write and cleared by the completion, and the window answers ERROR while busy.
     - Bench run ahb.
     - passed, bench run ahb at 9dc7458
   * - R8
     - medium
     - Port registers lie 47 to 53 ps from the mean clock arrival and fail the 30 ps rule.
     - A 25 ps target for port registers at SS and FF, with the input leaf balanced to the branch's views.
     - Sign-off clocks item and port_skew_ns, and an own script of port-register arrivals.
     - passed on the routed top at 9dc7458: port registers within 11.4 ps of the mean at SS and FF in every mode; sign-off port_skew_ns 4.4 ps (run TF5)
   * - R9
     - medium
     - The centre region needs 110% utilization, and the south edge is too short for three macros.
     - The floorplan of section 9.2 of the specification.
     - CI floorplan check, and early sign-off on the branch.
     - passed, floorplan check and sign-off placement at 9dc7458
   * - R10
     - low
     - The plan allowed 5,000 buffers where about 6,000 are needed, so the count lands 6,000 over 50,000.
     - COEF_W is chosen from synthesized cells plus the buffers counted at the trial placement.
     - Trial synthesis and placement record in runs/.
     - trial count 49,823 at COEF_W = 16, runs/synth_trial.rst
   * - R11
     - low
     - The plan gave 850 ps of logic per tx_clk stage where about 700 ps remain.
     - 700 ps of logic per tx_clk stage.
     - Placed slack of the gain sum and trap stages.
     - routed setup slack +30.0 ps at SS in dpd_branch and +82.3 ps at the top, sign-off runs F6 and TF5 at 9dc7458
   * - S1
     - high
     - With a slow emission rate each step rounds to zero, so T never decays and the datapath uses a false T.
     - A 34-bit accumulator keeps 18 bits below the LSB of T.
     - Bench run trap, decay tail with ALPHA_E = 1, and a model unit test.
     - passed, model unit test and bench run trap at 9dc7458
   * - S2
     - high
     - A domain reset during a command leaves busy stuck or clears it early, or pairs a new capture with an old observation.
     - Flag synchronizers of the foreign resets, an aborted status, and busy held until the engine reports idle after an hclk reset.
     - Bench runs reset_tx, reset_orx and reset_h.
     - passed, bench reset runs; the step of a tx_clk reset at a command write found a hang, fixed at e6c3073
   * - S3
     - high
     - With a rising envelope the largest correlation sum picks lag 15 against a true lag of 3.
     - The sum of absolute envelope differences, smallest sum wins.
     - Model unit test of a rising envelope, and LAG in bench run workload.
     - passed, model unit test at f52ebbe; the exact LAG checked in bench run workload at 9dc7458
   * - S4
     - medium
     - Reset assertion through the synchronizer reaches flops on either side of an edge, so a table write can hit the live bank.
     - Two further flops without asynchronous reset after each synchronizer drive every synchronous reset.
     - Sign-off structure and crossings, and the reset runs.
     - passed: the synchronous resets are timed paths, and sign-off slack, structure and crossings pass on the routed top at 9dc7458
   * - S5
     - medium
     - After a tx reset the shadows hold reset values, so DPD stays off although the register reads enabled.
     - The shadows reload automatically after each domain reset, and no capture or switch is taken until the reload is acknowledged.
     - Bench run reset_tx.
     - passed, bench run reset_tx at 9dc7458
   * - S6
     - medium
     - The hclk mux select lags the gate, or scan_clk is high at the switch, giving a pulse under 45% of the period.
     - The hclk gate opens only with stages 2 and 3 clear, and scan_clk stays low for four hclk cycles after test_mode changes.
     - Unit bench of the controllers.
     - passed, unit bench of the controllers at 9dc7458
   * - R-a
     - high
     - An adapt command whose observation beats stop in the middle of the capture stays busy until a reset.
     - A fixed time-out of 1,024 orx_clk cycles without a beat ends the command with STATUS.TIMEOUT, writing no master word, no table word and no bank switch.
     - bayamo_tb +test=timeout, run release 1.1 sign-off.
     - passed, bench run timeout in sign-off run TE1 at e25c324 (failed on the 1.0 RTL)
   * - R-b
     - medium
     - A tx_clk reset seen in the middle of an update leaves a bin of a master copy with some of its four words updated and some not.
     - No sample is launched after the reset is seen, and every launched sample writes back all four words of its bin in both copies before the command ends ABORTED.
     - bayamo_tb +test=abort_point, run release 1.1 sign-off.
     - passed, bench run abort_point in sign-off run TE1 at e25c324 (failed on the 1.0 RTL)
   * - R-c
     - medium
     - The specification's sections on resets and on the shadow transfer, and the interface's order of requests, differ on a command that reaches the engine just after a tx_clk reset, and the bench accepts either outcome.
     - One rule in all three: a command taken while the engine sees the reset, which lasts until the second orx_clk edge after the release, ends ABORTED, and a later one runs to DONE or TIMEOUT.
     - bayamo_tb +test=reset_tx, check 'command after a reset released before the take', run release 1.1 sign-off.
     - passed, bench run reset_tx in sign-off run TE1 at e25c324 (the 1.0 RTL already gave this outcome; the change is the specification's)
   * - R-d
     - high
     - scan_en is held by case analysis in every mode, so nothing times its rise after capture. On release 1.0's layout it reached the nearest SE pins up to 1,025 ps before the last capture pulse at SS, because both controllers' synchronizers sat at the far end of a chain of 19 buffers.
     - The synchronizers take scan_en from a buffer of their own beside the port buffer, and six buffers ahead of the SE tree delay every SE pin (patch of the top, release 1.1).
     - Own check make scan-en-timing, at both levels and flat, at SS and FF.
     - passed, 108 of 108 items on the layout of run TE1 at e25c324 (failed on release 1.0's layout)
   * - R-e
     - medium
     - The Liberty views of both levels were optimistic against flat timing, by up to 42 ps at the top's outputs at SS, since their delay arcs carried no derate.
     - The views carry the constraints' derate and sign-off's parasitics, with a guard for the residuals.
     - Hand-off check make handoff-check (arcs against flat timing at SS, TT and FF, 10 ps margin).
     - passed on the layouts of runs F7 and TE1 (release 1.1 record)

2 Release 1.2 review findings
=============================

The findings of release 1.2 are listed in the following table, with the
severities of section 1. Release 1.2 changes no RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - V-a
     - medium
     - A second draw of sign-off's mutants (``--seed 2``) caught 25 of 30 at 634b648, under the bar of 85%. No adaptation ran with bit 5 of G_OBS I clear, and no aligned sample rounded on bit 3 of the I by I product, so mutants 18 and 20 survived. Survivors 5, 11, 13, 97 and 103 had not been analysed.
     - Bench run scale, with G_OBS I 0x48DE and two aligned samples that round on that bit. Mutant 13 is proved equivalent, and 5, 11, 97 and 103 are equivalent by reasoning (testbench notes, section 4.5).
     - bayamo_tb +test=scale, make scale-fault, sign-off's mutants check with ``--seed 2``, make unit-mutant-proofs.
     - passed, 27 of 30 and 18 of 20 at 28ed9a5, a work-branch commit that the history does not keep (mutants 18 and 20 caught by scale). Proofs of 5 and 103 undecided
   * - V-b
     - low
     - The interface bounded BUSY after a time-out at 1,030 orx_clk plus 4 hclk periods, while the RTL gives 1,027 plus 6, which lies within it only while two hclk periods are no longer than three orx_clk periods. The bench checked the interface's figure.
     - The interface gives the RTL's bounds with their stages: TIMEOUT and irq within 1,024 orx_clk plus 3 hclk periods of the last beat, BUSY within 1,027 plus 6.
     - bayamo_tb +test=timeout, make timeout-bound-fault.
     - passed, bench run timeout at 28ed9a5 (irq 0.8 ns and BUSY 3.7 ns inside the bounds at the worst command)
   * - V-c
     - low
     - The own check of scan_en as a signal ran at SS and FF only, while sign-off and the views cover TT as well.
     - The check runs every level at SS, TT and FF. TT lies between SS and FF in every item and binds none.
     - Own check make scan-en-timing, and make scan-en-timing-fault.
     - passed, 162 of 162 items at 9f0a2c0 on the layout of runs F7 and TE1 (rise hold at TT +87.1 ps at the branch pins, +98.3 ps flat); the fault target fails as it must
   * - V-d
     - low
     - The top's late view arcs carried a fixed 4.5 ps for hrdata[2] to hrdata[11], up to 4.0 ps optimistic at SS without it, whose cause was not traced.
     - The views session measures its derate factors with the clock reconvergence credit off, so the derated and the nominal pass take the same path; the fixed 4.5 ps is dropped. A views session refuses more than one corner.
     - Hand-off check make handoff (arcs against flat timing at SS, TT and FF, 10 ps margin), and make handoff-arcs-fault.
     - passed, 36 of 36 at 533fc21, a work-branch commit that the history does not keep (arcs 0.1 to 6.6 ps pessimistic, none optimistic); the fault target fails as it must
   * - E1
     - high
     - A spare flop's clock pin is tied, so the hand-off timing check's unclocked-register finding would fail it in all nine mode and corner cases, and the SoC's timing sees the same warning.
     - The hand-off check accepts unclocked-register and unconstrained-endpoint findings only for cells on the committed spare list; the integration notes state that the spare flops are unclocked.
     - make handoff (check_setup items), and make handoff-unclocked-fault (a chain flop with its clock pin open).
     - passed, 46 spare CLK pins accepted in all nine cases on the layout of c5251fd; the fault target fails as it must
   * - E2
     - high
     - A used spare flop joined to the leaf of the nearest register of its clock would, near a controller, take a port-clocked controller flop's clock ahead of the clock mux: early launch and hold failure in func, a free-running clock in shift and capture.
     - The metal-only stage joins a used spare flop to the leaf net of the nearest flop that is on a scan chain of that tree, never a controller's port-clocked flop.
     - Trial record (runs/eco_trial.rst): the joined flop's clock and insertion in func, shift and capture at SS and FF, and the flush through its chain.
     - passed in trial run ET1: the spare flop on the hclk leaf beside u_regs.win_write (a chain flop, chain 15), insertion 191.8 ps func, 160.4 ps shift and capture at SS (106.2 and 94.0 ps at FF), under the 350 ps cap; make trial-flush passed (16 chains)
   * - E3
     - high
     - A trial RTL kept outside rtl/ with no configuration of its own could not share the top's, and an RTL change for a review finding would break the netlist and logic items kept for the spares.
     - The trial is an ECO as the requirements define one: RTL and bench changes as patches in eco/trial applied to a copy, its own sign-off configuration with the locked limits and its own [frozen] table and bounds. Release 1.2 changes no RTL.
     - Trial sign-off run under signoff/trial_bayamo_dpd.toml.
     - passed, run ET1 under signoff/trial_bayamo_dpd.toml: SIGNOFF PASS, 30 items, frozen in base layers, placement, ports, pins, pin order and outline against release 1.2's DEF, 31 nets routed again against a bound of 124
   * - E4
     - high
     - A metal-only change cannot add or resize a cell, while release 1.1's patch needed 106 shift buffers and 25 hold buffers and hold margins are +9.6 to +13.7 ps. With no delay cells among the spares and no timing step, a hold miss has no remedy.
     - Every cluster holds HB1xp67 and HB4xp67 delay cells and buffers of drive 2 and 4; the stage times the touched paths in every mode at SS and FF and maps hold and slew repairs onto spares, stopping with a message when none is near.
     - Trial record: the worst setup and hold of the touched paths at SS and FF.
     - passed in run ET1: worst setup +574.0 ps (func, SS) and hold +18.2 ps (func, FF) on the touched paths, no repair needed; the repair onto spare delay cells was seen only on a development copy with forced repairs (DLY4 +37.3 to +82.1 ps)
   * - E5
     - medium
     - A used spare flop keeps its ``spare_`` name, so a name-based exclusion would let it stay off scan_en and off a chain, while the shift constraints cut hold into scan flops' D pins on the reason that scan_en holds every scan flop on SI.
     - The chain check and the flush read their exclusions from the spare list, which the stage rewrites so that a used spare leaves it; a used flop always takes scan_en and a chain position.
     - make chains-spare-fault and chains-used-spare-fault (a used spare left off scan_en fails the chain check).
     - passed on the layout of c5251fd (16 chains, 503 to 514 flops, 920 of 920 spares as listed); both fault targets fail as they must

3 Release 1.3 review findings
=============================

Findings G1 to G5 came from the review of the plan for the 1228.8 MHz
speed grade (Bayamo-DPD architecture, section 10). H1 to H3 are the
findings of the review of release 1.2 that the grade's job carries, and
H4 to H6 were found while building the grade. The severities are those of
section 1. Release 1.3 changes no RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - G1
     - high
     - The floorplan scripts size the die from the synthesized area at the starting utilization and place the pins from the die, so a grade with more area would move the die and every pin of the SoC's slot; pinning the outline instead lets the starting utilization drift out of the floorplan check's band.
     - The grade takes its die and pin places from the base grade's routed DEFs (runs F8 and TE2) through generated settings (scripts/outline_from_def.py, flow/LEVEL/grade_1229_outline.tcl); its synthesized area must keep the starting utilization within the band. Synthesis at high effort with SLVT cells keeps the branch's area 0.7% over the base grade's (medium effort gave 2.4%, 56.3%, outside the band).
     - Floorplan check (make check-dpd_branch_1229, check-bayamo_dpd_1229) on the grade's netlists; the hand-off's pin comparison (scripts/handoff_pins.py, make handoff-pins-fault moves one pin).
     - passed at d878f34: branch 55.4% (55% plus or minus 1 point), top within 53% plus or minus 1 point; all 300 top pins and 360 branch pins equal to the base grade's; the fault target fails on the moved pin
   * - G2
     - high
     - Release 1.1's scan_en fix (the synchronizers' own tap beside the port buffer and a kept delay chain ahead of the SE tree) lived only in the patch stage, so a fresh layout of the grade would lose it; the scan_en check and its constraints hard-coded the base grade's periods.
     - The tap and the delay chain are built at placement, before scan_en's repair, where a grade sets them (flow/common/place.tcl; six BUFx2 in the grade's top, the figure that the grade's clock-tree and routed databases were timed with). The check and its constraints read the periods from the grade's one place (constraints/grade.sdc); its report prints the periods and gap that it used.
     - make GRADE=1229 scan-en-timing-cts on the clock-tree databases, make GRADE=1229 scan-en-timing on the routed layouts at SS, TT and FF; make scan-en-summary-fault.
     - passed on the layouts of runs QF2 and QT3: 162 of 162 items on the clock-tree databases (worst rise hold after capture +45.4 ps, FF, branch pins) and on the routed layouts (+42.8 ps), gap 4,882.80 ps printed; the summary fault fails as it must
   * - G3
     - high
     - The plan gave about 630 ps of logic per tx_clk stage where 616 ps are left, so the branch's complex products were about 64 ps short, the alignment sum about 35 ps, and the plan let routing start at negative placed slack.
     - The plan states 616 ps and both deficits, treats the orx_clk paths as their own class, and requires placed setup of at least 0 ps on both fast clocks at SS before clock tree synthesis.
     - The grade's trial and full placements, with the 20 worst setup endpoints of each clock by unit (grade run record, sections 2 and 3; scripts/worst_paths.tcl).
     - passed: placed setup at SS +29.5 ps in the branch (trap accumulators and complex products), +22.0 ps on tx_clk and +44.4 ps on orx_clk at the top (transmit front end; shadow to sample fetch, alignment and update units). Synthesis with SLVT cells at the grade's clocks met the paths that the plan found short
   * - G4
     - medium
     - At +period_ns=0.8138 the bench rounds to 814 ps, whose tx_clk edges fall on odd picoseconds with hclk's, and an hclk rise meets a tx_clk rise at 180.301 ns.
     - The grade's design files give tx_clk a period_ns of 0.808 (target_ns 0.8138), so that every bench run takes +period_ns=0.808; the bench's tx_clk is 0.7% fast, and power at the workload slightly pessimistic.
     - The grade's bench runs at 808 ps in sign-off.
     - at release 1.3, 11 of 12 top runs and the branch's run passed at 808 ps and run reset_tx failed (H4); since release 1.3.1 every run passes at 808 ps
   * - G5
     - medium
     - With the grade at HEAD, the base grade's configurations would judge nothing or fail, while every level that HEAD names must end on SIGNOFF PASS.
     - HEAD signs off every level that its configurations name: make signoff builds both grades and signs off the base grade, then the grade, each with every own check. With no RTL change the base grade rebuilt at HEAD gives release 1.2's DEFs (make release-1.2-check).
     - make release-1.2-check and release-1.2-check-fault; sign-off of the base grade at HEAD; make signoff from a clean clone of release 1.3.
     - passed at 10bcd84: the base grade rebuilt at HEAD gives runs F8's and TE2's DEFs, and its sign-off at HEAD passes (runs F9 and TE3); the clean-clone record is in the release 1.3 record
   * - H1
     - low
     - The flow scripts called the layout tool's route finish and wiring check directly, outside tools/.
     - Both are reached through hooks in tools/ (route_cleanup, wiring_fault_count), in commits of their own.
     - Release 1.2 rebuilt after the move: make release-1.2-check.
     - passed: both levels' final DEFs hash as runs F8's and TE2's, and release 1.1's finish DEFs as F7's and TE1's
   * - H2
     - medium
     - The metal-only stage had been tried on the base grade alone.
     - The stage takes the grade (GRADE, SLVT masters, the grade's dont_touch spares) and times the touched paths at the grade's periods.
     - make trial-1229 (runs ET2 to ET4, Bayamo-DPD metal-only ECO trial record, 1228.8 MHz grade).
     - passed in ET3 on an earlier layout of the grade (9 spares, 31 nets routed again, touched paths +502.5 ps setup, func SS, and +15.8 ps hold, FF) and in ET4 on the released layout of run QT3 (9 spares, 33 nets, +417.7 ps and +15.7 ps); flush 17 passed in both; the trial's sign-off on the grade was not run
   * - H3
     - low
     - The metal-only stage routed a touched standing net again on M1 to M3 only, where it may have run on M4 and M5.
     - Each touched standing net may again use the layers up to the highest that it used (NET_LAYERS=old, the default), new nets keep to M2 and M3; a layer check after the route fails a wire above a net's range. Integration notes, section 9, say which masks a metal fix changes and why.
     - Runs ET2 (M2 and M3) and ET3 (own layers); scripts/metal_eco_layers.py.
     - passed in ET3: 13 of 31 nets routed above M3, no wire above a net's range; make trial keeps NET_LAYERS=low so that run ET1's DEF is rebuilt
   * - H4
     - high
     - The locked testbench's tx_clk reset task expects every sample dropped until four cycles after the counter start, while the specification (sections 5.2 and 7.2) lets the domain pass samples once its reset is inactive and its shadows are loaded, and starts the reload at once. At 808 ps the reload, requested from hclk while the reset is still held, lands at the first tx_clk edge after the reset, and three samples pass with g = 1.0.
     - None in the design: the RTL keeps the specification, and the testbench is locked. The run stays in and failing, with pending rows for bench, coverage, mutants and gatesim at the grade's top.
     - Bench run reset_tx of the grade's top sign-off (tb/bayamo_tb.sv, task tx_reset, lines 1503 to 1507).
     - failing at release 1.3, a pending item; fixed in release 1.3.1 by the corrected check (section 4, J1 to J5): reset_tx passes at 904.22 and 808 ps and at every period from 800 to 912 ps, and the pending rows are gone
   * - H5
     - medium
     - The views' guards over flat timing were measured on the base grade's layouts; on the grade's they left arcs up to 1.18 ps optimistic.
     - A grade sets its own guards (flow(view_guard)); the grade's are reasoned from the residuals in the hand-off check.
     - make handoff (the grade's arcs against flat timing at SS, TT and FF, 10 ps margin).
     - passed at d878f34: 36 of 36 items, none optimistic, at most 9.08 ps pessimistic
   * - H6
     - medium
     - Spares added at global placement were pushed up to 10 um along the branch's table channels by the later stages' legalization, and the routed spare distance rose to 22.25 um.
     - The clusters are fixed once placement is done (hook spares_fix.tcl).
     - make spare-distance-branch-1229, spare-distance-top-1229, spare-distance-fault-1229.
     - passed at d878f34: largest distance 15.58 um in the branch; at the top no cell beyond 20 um outside the 1.9 um strip east of the branches, which stays an allowed region as in release 1.2 (32 of its 66 cells over the bar, up to 49.65 um); the fault target fails as it must

4 Release 1.3.1 review findings
===============================

Findings J1 to J5 came from the review of the plan for the testbench's
tx_clk reset check (Bayamo-DPD architecture, section 10.1), which replaces
the fixed four-cycle drop of H4 by a window derived from the shadow
transfer (testbench notes, section 1.7). The RTL and every layout are
those of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - J1
     - high
     - A tx_clk reset clears tables-valid, so every sample after it leaves with g = 1.0 whatever the shadows hold. A variant that passes samples before its shadows load gives the same outputs, and a check with only an upper bound on the ready cycle passes it.
     - The first passing sample must lie between a lower and an upper bound derived from the shadow transfer, and the sample of the cycle in which the counter reads 0 is always dropped.
     - make reset-tx-variants (variants pass_at_release and pass_in_reset), make reset-tx-sweep.
     - passed: both variants fail reset_tx at 904.22 and 808 ps and at every period from 800 to 912 ps in steps of 8 ps; the release RTL passes at each
   * - J2
     - high
     - reset_tx presented valid samples only in the four cycles after the counter start, so at 808 ps after the short pulse (first pass 8 to 11 cycles after the start) either a bound failed or nothing was judged, and a late-readiness variant survived under the 5 us poll.
     - A valid sample in every cycle from the reset until one cycle past the upper bound.
     - make reset-tx-variants (late_ready, drop_second).
     - passed: both variants fail at 904.22 and 808 ps; the short pulse's first passing sample lies at counter 7 to 10 over the sweep
   * - J3
     - high
     - The transmit front end starts its group phase at the first sample that it accepts, while the testbench counted groups from the first sample taken after its TX_READY poll, so the next switch failed the boundary check at some periods.
     - Group boundaries after a tx_clk reset count from the first sample that passes, read from the outputs.
     - reset_tx at every period from 800 to 912 ps (its publish after the short pulse switches on a boundary).
     - passed at every period; in a first trial whose window was wrong (hclk's reset read at the wrong time), the origin fell on the window's start instead of the first passing sample and the boundary check failed at 904 and 808 ps, as it must
   * - J4
     - medium
     - The judge also serves the full reset, where hresetn is released one hclk cycle before tx_rst_n; a bound from the loaded flag alone predicts readiness before the reload can start.
     - The bounds count from the later of the flag's clear and the first hclk edge after hclk's reset is inactive, and allow one more hclk edge where a transfer may be in progress (after an APPLY write or hclk reset, until a STATUS read shows APPLYING clear). The window is judged only for tx_clk resets with traffic; the full reset presents none.
     - Every bench run at 904.22 and 808 ps.
     - passed: all 12 runs at both periods on the RTL, and sign-off's bench at the grade's top (18 of 18 items)
   * - J5
     - medium
     - "Every sample presented before the reset is inactive is dropped" has no start, and read literally it drops outputs that have already left.
     - Outputs due up to cycle k + 3 leave and are judged, where k is the cycle of the assertion; the top's registers are reset at edge k + 3 and the branch's at k + 4, so outputs due from cycle k + 4 on are dropped.
     - reset_tx, long reset and short pulse, at 904.22 and 808 ps.
     - passed; the outputs due in the three cycles after the assertion are judged against the coefficient set in use

The surviving mutants that release 1.3.1 answers are given in the
following table, each with its test or proof (testbench notes, sections
4.6 and 4.7, with the checks in section 1.11). Draw 3 is sign-off's third draw at the base grade's top,
and draw 1 the default draw at the 1228.8 MHz top.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - Change
     - Test or proof
     - State
   * - 4 (draw 3)
     - ahb_regs, BUSY without the WAIT_LOW state of the command handshake
     - Run ahb, check "COMMAND end": COMMAND written back to back over the end of a publish; an accepted COMMAND sets BUSY at once (interface, section 3.2), so two OKAY answers in a row fail. make added-checks-fault.
     - killed
   * - 7 (draw 3)
     - obs_capture, active kept over srst and clear
     - Run reset_orx, check "orx_clk reset in a capture": the next adapt command must end DONE, since the time-out counts from the capture start.
     - killed
   * - 12 (draw 3)
     - env_unit of align_unit, bit 23 of the square stuck at 0
     - Run scale, check "flat alignment": every SAD is zero, so LAG must be 0 (specification, section 8.3).
     - killed (LAG 15)
   * - 13 (draw 3)
     - trap_estimator, peak_done leaves reset at 1
     - Proof on the wrapper trap_reset_step (make unit-mutant-proof-seed3_13); make unit-mutant-assumptions-fault shows the job finds it with a one-cycle reset, which the top never gives.
     - survivor: exit 2 after 290 and 312 s; equivalent by reasoning (testbench notes, section 4.6)
   * - 93 (draw 3)
     - align_unit, history word 12 never shifted
     - Run scale, check "flat alignment".
     - killed (LAG 3)
   * - 101 (draw 3)
     - thermal_tracker of the peaking branch, last_pipe kept through srst
     - Run thermal, check "thermal state after a short reset": Theta is cleared by the reset (specification, section 5.3), so the first 40 samples give set 1's output exactly.
     - killed
   * - 103 (draw 3)
     - sample_fetch, cr_addr loaded in every cycle
     - Proof on the wrapper fetch_read_step, which shows the address only with a read enable as the capture macros take it (make unit-mutant-proof-seed3_103).
     - proved, exit 0 in 0.25 s
   * - 108 (draw 3)
     - adapt_engine, launch_tag stuck at 1
     - Run scale, check "flat alignment".
     - killed (LAG 15)
   * - 99 (draw 1, grade)
     - ahb_regs, win_finish taken while the previous access's acknowledge is still high
     - Run occ, second window write on scan_clk behind the first write's held acknowledge: it must wait for its own handshake (interface, section 4.3) and read back as written. make window-return-fault at 904.22 and 808 ps.
     - killed
   * - 106 (draw 1, grade)
     - obs_capture, time-out count restarts on any valid beat
     - Proof on obs_capture (make unit-mutant-proof-106).
     - proved, exit 0 in 0.5 s
   * - 98 (draw 1, grade)
     - align_unit, searching flag held at the end of a search
     - Proof on the engine (make mutant-proof-98), again with 3,600 s and four threads.
     - survivor: exit 2 after 1,246 s, no relation found; no port sequence known that shows it

Every hunk of the testbench's change since release 1.3 (``git diff c666f81
-- tb/bayamo_tb.sv``) is given in the following table with its reason,
by its place in the new file.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - New lines
     - Change
     - Reason
   * - 189 to 206
     - The tx_clk period printed after +period_ns is read
     - H4 (the run printed 904 ps at every period)
   * - 639 to 669, 724
     - APPLY writes, idle STATUS reads and hresetn tracked for the readiness window
     - J4 (transfer in progress, hclk's reset)
   * - 1078 to 1117
     - Window state, forgetting dropped samples in the latency queue, idle outputs
     - J1, J5
   * - 1189 to 1239
     - Outputs due once the reset has acted are dropped; the first passing sample within the window, and every later one passing
     - J1, J2, J5 (specification, sections 5.1 to 5.3)
   * - 1382
     - The group origin after a tx_clk reset is the first passing sample, read from the outputs
     - J3 (specification, section 3.5)
   * - 1503 to 1506
     - The full reset clears the window state
     - J4
   * - 1561 to 1649
     - tx_reset: the reset marked, the window derived, valid samples until one past its upper bound
     - J1 to J5, H4 (specification, sections 5.2 and 7.2)
   * - 2004, 2325, 2730
     - Added checks started at the end of the case runs, ahb and reset_orx
     - Mutants 4, 7, 12, 93, 101 and 108 of draw 3
   * - 3017, 3039
     - Second window write in run occ and its read-back
     - Mutant 99 of the grade's draw 1
   * - 3077 to 3420
     - Sections "Run occ: window access behind a held acknowledge" and "Added checks"
     - Mutants 99 (draw 1, grade) and 4, 7, 12, 93, 101, 108 (draw 3)
   * - 3427
     - The print of the run selection removed (moved to the clock process)
     - H4

5 Release 1.4 review findings
=============================

Findings K1 and K2 came from the review of the plan for power recovery
by clock gating (Bayamo-DPD architecture, section 11). Release 1.4's
layouts are runs F12, TE6, QF5 and QT6 (release 1.4 power record).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - K1
     - high
     - A gate beside its memory drives the memory's 25 fF clock pin in about 184 ps with a 357 ps transition at SS, or a leaf of 20 flops in about 100 ps, which takes the latest sinks past the 350 ps insertion cap and the skew past 80 ps. Synthesis and the flow bar every ICG cell from repair.
     - The tree takes each gate off and hangs it one level above the leaves, driving one BUFx6f for each memory pin or cluster of up to 24 registers, sized ICGx2, ICGx4 or ICGx5 for that number of buffers. A leaf that leads its clock's mean by 20 ps or more gets a delay buffer.
     - make clock-trial on the tree's databases at both grades (every gate's stage and delay); the final clock reports; sign-off's clocks check.
     - passed at all four levels in the run of record: trial insertion at most 333.2 ps, skew within 46.7 ps, port spread within 24.0 ps; final insertion at most 322.5 ps, skew 48.3 ps, spread 24.9 ps; gate delays 25 to 56 ps at SS; sign-off's clocks check passes at all four levels. In runs F11 to QT5 the base top's trial failed the port spread (30.6 ps), mended by a BUFx2 at the branches' orx_clk pins
   * - K2
     - high
     - A gate whose test pin is not on scan_en passes no shift clock while its enable, which comes from scan data, is low, so the registers behind it stop their chains.
     - The scan step joins every clock gate's test pin to scan_en, the RTL's and any that synthesis adds.
     - Flush of every chain at both grades; make scan-gates-fault (the join run with the pins tied low); the scan_en timing check.
     - passed: every chain flushes at all four levels, and with the pins tied low chains 0 and 3 of the branch fail; the scan_en timing check takes the gates' test pins as endpoints by their clocks, and passes at both grades

6 Release 1.5 review findings
=============================

Findings B1 to B4 came from the review of the plan for outline B, a top
level for the SoC's 1.2:1 slot (Bayamo-DPD architecture, section 12;
specification, section 9.4). Outline B's runs are in the release 1.5 run
record, and the results of B1 to B3 are those of its run OB2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - B1
     - high
     - With the branches stacked at the north-east and the engine in the band under them, the table write ports and transmit inputs, which each branch brings to its west edge next to the other copy, face the west column at about y = 75 um, and about 270 write-port nets run about 90 um over master copies and branch instead of about 55.
     - The stack stands at the south-east corner, so that its facing pins lie at about 40% of the die's height beside the engine and the observation pins, and the band lies on the north edge under the AHB pins. The update, publish and write-port logic lies in the column between the master copies and the write ports.
     - Outline B's placement and global route, and make branch-inputs on both outlines' final layouts: the write-port nets' routed length and the worst paths into each branch copy by clock, in the runs table.
     - passed: OB2's 265 write-port nets route 2,003 um in all (mean 7.6 um, longest 32.0 um) against outline A's 266 nets and 3,411 um; the worst orx_clk path into a branch has +1,046.8 ps, into a write port +1,407.0 ps. Global route had no overflow, with 459 gcell edges over the adjusted capacity, all with free tracks (outline A: 39)
   * - B2
     - high
     - With the engine in the band, the orx_clk sinks spread about 234 um apart against about 153 um in outline A, whose orx tree already reaches 326.6 of the 350 ps cap; about 40 um more reach costs one buffer stage, the whole margin.
     - The orx_clk sinks are kept in the west column and the north-west; each controller stands where placement puts it, beside the branches' clock pins, judged by a clock-tree trial on the placed design. A placement region for the engine was tried and dropped: it pushed the transmit path into the band, and global route stopped on overflow.
     - make clock-trial-b (the trial's insertion report), then the final clock report, flat timing and sign-off's clock checks.
     - passed: the trial gives at most 323.8 ps (orx_clk, SS), skew at most 44.1 ps and port spread at most 24.9 ps in every mode at SS and FF; the final layout 325.6 ps, 39.7 ps and 23.3 ps; sign-off's clocks check passes. The engine's sample-fetch and alignment units stand in the north band (OB3 and OB4 are the region's trials)
   * - B3
     - high
     - Read over the core, 53% gives a die of about 153.3 by 127.9 um (19,600 um2), and the low end of a 52% to 54% window 154.2 by 128.5 um: both miss the slot and the 19,500 um2 goal.
     - Utilization over the die, as outline A's floorplan computes it, within 53% to 54%. The floorplan stops on a die outside the slot, and the floorplan check of outline B fails any die over 153.0 by 128.0 um or 19,500 um2, a ratio off 1.2 by over 1% or a utilization outside the window.
     - make check-top-b on the placed database, and make check-top-b-fault, which feeds the check a die 0.1 um wider than the slot.
     - passed: 152.604 by 127.170 um, 19,406.7 um2, 1.2000:1, 53.11% of the die; the die 153.1 um wide fails on the slot's width and on its utilization (52.94%)
   * - B4
     - high
     - The requirements fix a 1.8:1 outline at 53% for the block, and a 1.2:1 level read as a revision of it would miss that target by construction.
     - Outline B is a derivative level, bayamo_dpd_b, beside the released block. bayamo_dpd and bayamo_dpd_1229 keep outline A, every target, their layouts and their sign-off; the specification gives outline B its own section, and its locked limits state it.
     - make signoff at the release commit signs off all five levels, and release 1.4's four final DEF and GDS hash as runs/release_1_4.sha256 lists.
     - passed: in the clean clone of 4dc94d8 make signoff ended in exit 0 with SIGNOFF PASS at all five levels, and release 1.4's eight final DEF and GDS files hash as listed (release 1.5 record, section 6)
