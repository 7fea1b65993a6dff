.. ---------------------------------------------------------------------------
.. power_1_4.rst : release 1.4 power recovery runs
.. ---------------------------------------------------------------------------

===========================================
Release 1.4: power recovery by clock gating
===========================================

Release 1.4 is the second revision of both grades. Every memory clock
pin that is not used in every cycle, and four register banks that load
on an enable, are clocked through a gate (specification, section 4.5).
The layouts were made afresh at both grades on release 1.3.1's die,
branch outlines and pin places, with the spare cells placed at global
placement. Runs F12 (dpd_branch), TE6 (bayamo_dpd), QF5 (dpd_branch_1229)
and QT6 (bayamo_dpd_1229) were made from commit 8583ff8 by
``make signoff SIGNOFF_ARGS=--record`` and all four end on SIGNOFF PASS
with their power goals. Runs F11, TE5, QF4 and QT5, from commit 6adb9e3,
were the first layouts with the gates (18.915, 58.009, 21.458 and 65.473
mW). Two changes followed them. The gated banks lost their hold
multiplexers, which duplicated the gates' enables and put the branch's
starting utilization at 56.0% on the fixed outline (the floorplan check
allows 55% within 1 point; now 55.1%). And the tree put a second delay
buffer on the branch's free orx_clk registers (27 ps behind the shift
mean), which is now barred, so the base top's branch orx_clk pins wait
one BUFx2 instead. The tables and figures of the base top below are
run TE6's; run TE8, which replaced it when the views' guards were
raised, gives 58.004 mW, and ``power_after_bayamo_dpd.rst`` is TE8's
(Bayamo-DPD hand-off views, section 4.2, and the release notes,
section 6).

1 Power before and after
========================

The power at the workload is given in the following table, in mW at SS,
from the sign-off power runs of release 1.3.1 (F10, TE4, QF3, QT4) and
release 1.4 (F12, TE6, QF5, QT6). The tables by unit and by kind are in
``power_before_LEVEL.rst`` and ``power_after_LEVEL.rst``, written by
``scripts/power_table.py``.

================  ======  ======  =====  =====  ===============  =======
Level             Before  After   Goal   Saved  Memory pins      Verdict
================  ======  ======  =====  =====  ===============  =======
dpd_branch        22.105  18.867  19.2   14.6%  8.936 to 5.967   pass
bayamo_dpd        77.478  57.976  67.4   25.2%  13.397 to 0.405  pass
dpd_branch_1229   25.049  21.435  21.8   14.4%  9.997 to 6.678   pass
bayamo_dpd_1229   87.322  65.426  76.0   25.1%  14.988 to 0.442  pass
================  ======  ======  =====  =====  ===============  =======

At the branch the tables' write clocks give 2.97 mW (base) of the 3.24
mW saved. The thermal tracker's three banks and the write port's word
bank give the rest (registers 2.511 to 2.318 mW). The tables' read clocks
stay free-running and keep 5.967 mW. At the top the two branches give 6.48
mW and the top's own memories 12.99 mW. The memories' fixed figures are
unchanged.

The duty of each gate on the workload, from the activity of its output
against its clock pin, is given in the following table for the base
grade (run TE6 and F12). The grade's duties are the same to two digits.

======================================  =======  ======
Gate                                    Clock    Duty
======================================  =======  ======
branch u_mem_gain, u_mem_sens (write)   orx_clk  0.0028
branch u_write_port.u_cg_bank           orx_clk  0.0028
branch u_therm.u_cg_diff, u_cg_product  tx_clk   0.0032
branch u_therm.u_cg_accum               tx_clk   0.0034
top u_mem_txcap_lo, _hi (write)         tx_clk   0.0021
top u_mem_txcap_lo, _hi (read)          orx_clk  0.0164
top u_mem_master_main, _peak            orx_clk  0.1030
top u_mem_obs                           orx_clk  0.0206
======================================  =======  ======

2 Clock trees with the gates (K1)
=================================

The tree builder takes every gate and its sinks off the tree. Once the
tree stands, each gate is hung on the input net of the leaf buffer's
driver nearest to its sinks, one level above the leaves, and drives one
BUFx6f for each memory pin or for each cluster of up to 24 registers. It
is sized for the number of buffers that it drives (ICGx2 for one, ICGx4
up to four, ICGx5 above, all LVT), so no gate drives a memory pin or a
flop. The first trial drove eight clusters from the RTL's ICGx1 (RVT),
which took a repair buffer and 229 ps at the write port's bank against
57 ps at the free orx_clk registers. A leaf whose registers lead their
clock's mean by 20 ps or more then gets one delay buffer (the branch's
two free orx_clk registers, behind a gated bank of 135). At a lead of
12 ps the Theta accumulator, a port register, went 23 ps late, and a
second buffer on the free orx_clk registers put them 27 ps behind the
branch's shift mean. With one buffer they lead the branch's orx_clk mean
by about 20 ps, which put them 33.8 ps ahead of the base top's mean, so
the base top delays each branch's orx_clk pin by one BUFx2 (a BUFx4 gave
27.2 ps behind).

The trees are given in the following table, the worst over every mode
and both corners, in ps. The trial is ``make clock-trial`` on the tree's
database with wires estimated from placement; final is the routed
layout's report. The gate delay is the worst late delay from a gate's
clock pin to its output at SS.

================  ==================  ==========  ==================  ==========
Level             Trial insertion     Trial       Final insertion,    Gate delay
                  skew, spread        verdict     skew, spread
================  ==================  ==========  ==================  ==========
dpd_branch        171.5, 33.6, 23.3   pass        163.7, 33.2, 23.8   52.0
bayamo_dpd        333.2, 33.2, 22.8   pass        322.3, 34.1, 20.2   25.0
dpd_branch_1229   183.2, 46.2, 19.1   pass        173.2, 46.5, 24.9   55.5
bayamo_dpd_1229   332.4, 46.7, 24.0   pass        322.5, 48.3, 21.1   26.4
================  ==================  ==========  ==================  ==========

Every sink is within the 350 ps cap in the trial and the final report at
both grades, the skew within 80 ps and the port registers within 25 ps of
their clock's mean. In runs F11 to QT5 the base top's trial had failed
the port spread at 30.6 ps; the BUFx2 at the branches' orx_clk pins
mends it.

3 Test enables (K2)
===================

The scan step joins every gate's test pin to scan_en
(``flow/common/scan_gates.tcl``, 6 gates per branch, 7 at the top beside
the controllers' own). The flush of every chain passes at both levels of
both grades. ``make scan-gates-fault`` runs the same join on the routed
branch with the pins tied low, and the flush fails, as it must::

  scan_gates: 6 clock gates' test pins on scan_gate_tie_net
  FAIL chain  0  scan_in[0] to scan_out[0]  length  471 ... 521 unknown  cells 323380 wrong
  FAIL chain  3  scan_in[3] to scan_out[3]  length  470 ... 521 unknown  cells 80967 wrong
  scan-gates-fault: the gates' test pins tied low fail the flush, as they must

4 Physical recovery
===================

The hold buffers and the clock trees are given in the following table,
counts and mW at the workload, from the power tables.

================  ================  ================  ================  ================
Level             Hold before       Hold after        Tree before       Tree after
================  ================  ================  ================  ================
dpd_branch        842, 0.028        821, 0.033        97, 0.836         102, 0.754
bayamo_dpd        1,293, 0.059      1,204, 0.064      303, 1.439        299, 1.385
dpd_branch_1229   881, 0.037        837, 0.040        98, 0.949         107, 0.875
bayamo_dpd_1229   1,082, 0.060      847, 0.052        267, 1.516        359, 1.468
================  ================  ================  ================  ================

``scripts/hold_sinks.py`` shows that the branch's hold buffers (run F12)
end on flop data pins (531 directly, 5 through logic), on scan inputs
(60) and on memory inputs (7), and 200 chains end in logic that it does
not follow: short register-to-register paths under the 8 ps hold uncertainty
and the flow's 10 ps margin at FF. Together they cost under 0.1 mW at
every level, so no further reduction was tried. The trees lost their
gated sinks' leaf buffers, and the gates added 6 to 10 buffers.

5 What failed or went unchecked
===============================

* The scan_en timing check takes the gates' test pins as endpoints of
  their own since commit 1ded3a7 (228 items on the layouts of 6adb9e3,
  and again in the run of record).
* The equivalence checker proves both branches' synthesized netlists
  equal to the RTL at 8583ff8 (exit 0 in 249 s and 238 s). The base top's
  check ends undecided (exit 2) in replace mode after 879 s, in reset mode
  with the three resets named after 1,100 s and with registers chosen
  after reset after 939 s; the grade's top was not run.
* The hand-off, its pin check against release 1.3.1's own views, the
  metal-only trial's sign-off and the release runs from a clean clone
  were not run on these layouts when this record was written. They were
  run later on release 1.4's layouts, run TE8 in place of TE6 (Bayamo-DPD
  release 1.4 run record; trial ET6 in the runs table).
