.. ---------------------------------------------------------------------------
.. occ_sweep.rst : clock controllers on the routed top, pulses and sweep
.. ---------------------------------------------------------------------------

======================================
Clock controllers at gate level
======================================

The clock roots ``u_occ_tx``, ``u_occ_orx`` and ``u_hclk_root`` were
simulated on the routed top in two runs. The first repeats the pulse
checks of the controllers' unit testbench at zero delay (``make
occ-gate``). The second annotates the routed delays at SS and at FF and
walks the test_mode edge through one period of each clock in 5 ps steps
(``make occ-sweep``), which is the gate-level part of finding R5 of the
Bayamo-DPD design review. Both pass on the layout whose top netlist
hash begins with c70579333ee5 (branch b7aeb6e61c85). No phase at a
controller output came under 49.89% of its clock's period.

1 Testbench
===========

1.1 Netlist and models
----------------------

``tb/gate/occ_gate_tb.sv`` drives ``bayamo_dpd`` at its ports with the
clocks of the unit testbench and holds all three resets asserted, so that
the datapath stays still. It observes the Y pin of each controller's
AND-OR mux by hierarchical name (``u_occ_tx.u_mux.u_mux``). Both runs take
the whole routed top with the routed branch netlist, the memory models and
the kit's cell models.

The zero-delay run uses the cell models of the scan flush, in which every
flop and latch output lags by 10 ps. The timed run uses the kit's models
with their specify blocks, written out again by ``tb/gate/timed_cells.py``
at a resolution of 1 ps, because the kit's 10 ps would round every
annotated delay.

1.2 Delays
----------

``scripts/write_sdf.tcl`` reads the final database, extracts the routed
parasitics and writes one SDF file in a session of each corner. Of the
constraints it reads only the port drivers and loads. The mode files hold
test_mode and scan_en by case analysis, which would drop the arcs that a
mode change runs through. ``tb/gate/occ_delays.py`` then fits each file to
the simulation as given in the following table.

=================================  ================================================
Item                               Treatment
=================================  ================================================
Standard cells (31,041)            delays and interconnect kept
Branches and memories              no delays, their netlists and models run untimed
First synchronizer stages (5)      timing checks dropped, so that the flop takes
                                   the old or the new value instead of X
Rest of the controllers' fan-in    timing checks kept (23 cells)
Every other cell                   timing checks dropped, since that logic runs in
                                   reset with unknown data
Values                             SS the larger of the two the writer gives, FF
                                   the smaller
=================================  ================================================

The fan-in of the controllers holds 157 cells, 40 of them their own: the
port buffers of test_mode, scan_en, scan_clk and test_occ_en, the tree
buffers in front of the controllers' flops and gates, and the buffers that
repair inserted on the enable and select nets.

The testbench measures each path from a port to a mux output on its first
edges. The delays are given in the following table, in ps, rising and
falling.

=============  =============  ==============  =============  ==============
Output         Own clock, SS  scan_clk, SS    Own clock, FF  scan_clk, FF
=============  =============  ==============  =============  ==============
u_occ_tx       115, 114       138, 135        58, 57         68, 68
u_occ_orx      102, 101       135, 132        52, 50         67, 67
u_hclk_root    92, 94         130, 128        47, 46         64, 64
=============  =============  ==============  =============  ==============

The rising tx_clk path at SS adds up from the SDF file as 28.0 + 30.0 +
0.2 + 20.5 + 0.1 + 36.5 = 115.3 ps (port wire, root buffer, wire, gate,
wire, mux). The mux arc is the one of the condition ``~A1 & ~A2 & B2``
(36.5 ps, against 37.8 ps without a condition), so the conditional arcs
are annotated.

1.3 Checks
----------

Every output edge must follow an edge of its own clock or of scan_clk at
the port by that path's delay, within 2 ps. An edge that no port edge
explains is an error, and so is an unknown level. Every high and low phase
is measured against 45% of the period of the clock whose edge began it,
as in the unit testbench. Output pulses are counted by the port edge behind
them, so that an edge and its cause always fall on the same side of a
counting window. Each check prints PASS or FAIL, and the run ends with
``occ_gate_tb: N passed, M failed``. ``scripts/occ_gate.sh`` adds up the
runs, prints ``N passed, M failed`` last and exits non-zero on a failure.

2 Pulse checks at zero delay
============================

The checks and their results are given in the following table.

=====================================================  ======  =========
Check                                                  Result  Phases
=====================================================  ======  =========
Path delays found in func and shift                    pass
func mode carries the fast clocks                      pass
2 pulses if enabled, none if not, scan_clk in shift    pass
No phase under 45% over 60 random mode sequences       pass    11,958
=====================================================  ======  =========

Every phase at every output was 50.00% of its period.

3 Sweep with routed delays
==========================

3.1 Step
--------

One simulation a corner walks the edge through every step, 181 for
tx_clk, 362 for orx_clk and 500 for hclk. Each step keeps the mode-change
order of the Bayamo-DPD trap and thermal compensator specification,
section 4.3, and moves only the offset of the test_mode edges. The parts
of a step are given in the following table.

=========  ===============================================  =============================================
Part       Stimulus                                         Check
=========  ===============================================  =============================================
Entry      test_mode rises at the offset after a rising     pulses that still pass are counted
           edge of the swept clock, then 12 ns
Idle       5 ns                                             no rise at any output
Shift      test_occ_en = step mod 4, scan_en rises, 12 ns,  one scan_clk rise at each output
           one scan_clk pulse
Capture    scan_en falls, 18 orx_clk cycles                 two pulses one period apart from each enabled
                                                            controller, none otherwise, none at the hclk root
Exit       test_mode falls at the same offset, then 12 ns   clock cycles held back are counted
Func       3 hclk cycles                                    each output carries its own clock
=========  ===============================================  =============================================

3.2 Results
-----------

Both corners passed every step. The narrowest phases, in percent of the
period of the clock that each phase carries, are given in the following
table.

=============  ===========  ==========  ===========  ==========
Output         High, SS     Low, SS     High, FF     Low, FF
=============  ===========  ==========  ===========  ==========
u_occ_tx       49.89        50.03       49.89        50.00
u_occ_orx      49.94        50.03       49.89        50.00
u_hclk_root    49.98        49.92       49.96        50.00
=============  ===========  ==========  ===========  ==========

The narrowest phases are the clocks' own duty cycle, shifted by the
difference between the rising and falling delay of a path (1 ps of 904 ps
for the tx_clk high phase). No phase next to a gate or mux switch came
closer. From the SS log:

::

  PASS test_mode edge over one tx_clk period, 181 steps of 5 ps
  PASS test_mode edge over one orx_clk period, 362 steps of 5 ps
  PASS test_mode edge over one hclk period, 500 steps of 5 ps
  PHASE u_occ_tx: narrowest high 49.89%, low 50.03% of 55893 phases
  PHASE u_hclk_root: narrowest high 49.98%, low 49.92% of 18607 phases

The edge crossed the sampling point of every synchronizer in each sweep.
The counts at both corners and in all three sweeps are given in the
following table.

=============  ==================================  ====================================
Output         Pulses passed after the entry edge  Cycles held back after the exit edge
=============  ==================================  ====================================
u_occ_tx       1 or 2                              1 or 2
u_occ_orx      1 or 2                              1 or 2
u_hclk_root    1 or 2                              2 or 3
=============  ==================================  ====================================

The hclk root holds one cycle more on exit because its gate waits for
stage 3.

4 Fault runs
============

Each check was run once on a bad input, and each failed. The runs are given
in the following table.

===============  =============================================  ===============================================
Run              Bad input                                      Result
===============  =============================================  ===============================================
occ-gate-fault   a capture expected to give three pulses        1 passed, 3 failed, each capture one pulse
                                                                short of the expectation
occ-gate-fault   scan_en drops 1 ns into a scan_clk high        3 passed, 1 failed, 90 short phases, the first
                 phase, in the first capture of each random     a 2.45 ns high phase at u_occ_tx (24.5% of
                 sequence                                       scan_clk)
occ-sweep-fault  test_mode drops in shift with scan_clk         2 passed, 6 failed, all three sweeps at both
                 running, on every other step                   corners, 201 to 503 short phases each
By hand          hclk mux select taken from stage 2, as the     0 passed, 8 failed, a high phase of 0.353 ns
                 gate enable, in a copy of the cut netlist      at SS (14.1%) and 0.164 ns at FF (6.6%) on
                                                                every entry, all 1,043 steps
===============  =============================================  ===============================================

The sweep fault target times the cut, since the whole top took 27 minutes
on an earlier layout (e638d8f703b9), with the chains shifting at the speed
of the fast clocks. It failed there in the same way.

The last run restores the failing case of finding S6. The mux then leaves
the gated hclk while it is high, and the runt shows on each entry into
test mode:

::

  ERROR u_hclk_root: falling edge at 183.246 ns with no clock edge behind it (tx_clk step 0, +0 ps)
  ERROR u_hclk_root: high phase of 0.353 ns at 183.246 ns, 14.1% of hclk (tx_clk step 0, +0 ps)

5 Runtimes
==========

The runtimes are given in the following table. They were taken while a
layout run used most of the machine's cores.

=========================================  ======
Step                                       Time
=========================================  ======
``make occ-gate``, zero delay, whole top   19 s
SDF of both corners, side by side          10 s
Fitting both SDF files                     50 s
Sweep, whole top, one corner               458 s
Sweep, cut netlist, one corner             3 s
``make occ-sweep``, both corners           505 s
``make occ-sweep OCC_SWEEP_ARGS=--cut``    55 s
``make occ-sweep-fault``                   50 s
=========================================  ======

The cut holds the 157 cells of the controllers' fan-in and the same
delays. It gave the same delays, counts and phases, at the same times, as
the whole top at both corners.

6 Not checked
=============

* The first synchronizer stages take the old or the new value. Their
  resolution time and the failure rate of each synchronizer are not
  simulated.
* The delays are those of the layout tool's extraction at each corner,
  without derates, crosstalk, jitter or the constraints' uncertainty.
* Only the offset to the swept clock is controlled. The other clocks run
  free, so their phases at the edge are spread but not stepped.
* The clock periods are whole picoseconds (904 and 1,808 ps).
* The targets read the final layout as it stands and never start the
  layout flow. Each run keeps the hash of its inputs in
  ``inputs.sha256`` beside its logs.
