=================================
Bayamo-DPD integration notes
=================================

Bayamo-DPD sits between the crest-factor reducer and the main and peaking
interpolators of one transmit chain. The front-end SoC places eight copies.
These notes give what the SoC and its software must provide. Ports and
registers are specified in the Bayamo-DPD interface document.

1 Clocks and resets
===================

tx_clk is shared with both neighbours, and the top balances the neighbours
to an insertion delay of 350 ps, which the block meets to every flop and
macro pin in all modes. orx_clk comes with the observation link, hclk from
the fabric. The three are asynchronous to one another, and each has its own
active-low reset, which may be asserted at any time and released
asynchronously. A reset of one domain alone has the outcome that the
specification states in section 5.3. No other reset order is needed.

2 Start-up sequence
===================

Software brings the block into service in the following order:

1. Release the three resets and wait until STATUS.TX_READY and
   STATUS.ORX_READY are set.
2. Write the configuration registers, then APPLY, and wait until
   STATUS.APPLYING is clear.
3. Load both master copies through the window. They are not reset.
4. Write COMMAND = 2 (publish) and wait for DONE. The tables are then valid.
5. Set CTRL.DPD_EN and APPLY.

Adaptation then runs on demand with COMMAND = 1. Each adapt command
captures, aligns, updates and publishes, and ends with DONE, or ABORTED if
a tx_clk or orx_clk reset occurred during it.

3 Test
======

The chip's test controller drives test_mode, scan_en, test_occ_en and
scan_clk, and must keep the mode-change order of the specification,
section 4.3. The chain description for the test team is written by the
flow from the stitched netlist and kept in doc/scan, one file a level,
each chain with its ports, clocks, lockup latches and the inversion at
every cell.

4 Hand-off views
================

The block is delivered as GDS (the branches merged in), the scan netlists
of the top and of dpd_branch, the SDC of each mode, a LEF abstract with
Liberty timing models at SS, TT and FF, and the chain description.
``make handoff`` builds them into build/handoff. The SDC sources the
sign-off command's procedures for port budgets (/opt/signoff/sdc.tcl),
which the SoC's timing needs too. The timing models leave out the
exceptions that name -through or -to points, so they can be tighter than
the block's own timing.
Timing of the memories rests on the kit's typical-only macro views, so
figures that include them are estimates.
