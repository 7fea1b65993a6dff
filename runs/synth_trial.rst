.. ---------------------------------------------------------------------------
.. synth_trial.rst : trial synthesis of both levels at COEF_W = 16
.. ---------------------------------------------------------------------------

================================
Trial synthesis of both levels
================================

Both levels were synthesized at COEF_W = 16 with the SS libraries of LVT
and RVT and the func constraints of each level, ``make synth-branch`` and
``make synth-top``. The top takes dpd_branch as a black box, whose own
netlist comes from the branch run. Every register maps to DFFHQNx1 to x3,
and the three clock gates and clock muxes are the fixed cells of
``rtl/asap7``. Each level took under ten seconds.

1 Results by level
==================

The totals are given in the following table. Cells count the standard
cells alone, and the area is that of the cells' LEF outlines. The slack
is the synthesis estimate of the layout for tx_clk, the tightest clock.

==========  ======  =========  =============  ====  =====  ===========
Level       Cells   Registers  Cell area um2  LVT   SLVT   tx_clk slack
==========  ======  =========  =============  ====  =====  ===========
dpd_branch  12,487  1,882      1,784.3        32%   0%     +1 ps
bayamo_dpd  22,875  4,330      3,270.6        8%    0%     +1 ps
Together    47,849  8,094      6,839.1        21%   0%
==========  ======  =========  =============  ====  =====  ===========

The together row counts dpd_branch twice. SLVT was not needed, so the
28% limit is met with no SLVT cell at all. With the 3,451 um2 of the nine
memories the starting die is (6,839.1 + 3,451.0) / 0.53 = 19,415 um2, or
187.1 x 104.0 um at 1.8:1.

2 Cells by unit
===============

The counts by unit of dpd_branch are given in the following table. Glue
is the logic of the branch's own module: the boundary registers of
stages 5 and 7, the delay line of x and the output register.

=================  ======  ========
Unit               Cells   Area um2
=================  ======  ========
Glue               1,046   183.3
u_complex_mult     3,194   444.3
u_gain_i           2,153   307.5
u_gain_q           2,167   309.0
u_therm            2,465   326.4
u_trap             1,197   168.4
u_write_port       137     39.7
u_mem_gain, _sens  128     5.6
=================  ======  ========

The counts by unit of the top are given in the following table. The
memory wrappers hold the gates that zero the read data in test mode.

==============================  ======  ========
Unit                            Cells   Area um2
==============================  ======  ========
u_engine                        16,646  2,426.1
u_tx_front                      1,873   258.5
u_regs                          1,572   267.1
Glue, clock roots flattened     1,500   87.0
u_tx_capture                    527     92.3
u_shadow_tx, u_shadow_orx       530     104.7
Memory wrappers                 166     20.1
Clock controllers, hclk root    37      9.0
Reset synchronizers             24      5.8
==============================  ======  ========

3 Clock roots
=============

The first top run kept every module, the clock controllers included. The
func constraints name the AND-OR muxes and the synchronizer flops of the
controllers by their flat names (``u_occ_tx.u_mux.u_mux/Y``), which a
kept module hides. The generated clocks of the three trees and the case
analysis on the synchronizers were therefore lost, and the estimate
missed every clock. The clock roots are now flattened while every other
module stays, and the results on one version of the RTL are compared in
the following table. The RTL changed before the final run, which gave
22,875 cells and +1 ps.

=========================  ==============  ==============
Top, estimate              Roots kept      Roots flat
=========================  ==============  ==============
tx_clk                     -151 ps         +5 ps
orx_clk                    -219 ps         met
hclk                       -199 ps         met
Cells                      22,930          22,817
=========================  ==============  ==============

4 Not checked
=============

design.json does not list ``rtl/top/shadow_send.sv`` and the nine
submodules of ``rtl/engine`` yet, so this run read them from a list of
its own, and ``make synth-top`` fails until they are listed. No
equivalence check was run on either netlist.
