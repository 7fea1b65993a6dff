.. ---------------------------------------------------------------------------
.. eco_trial.rst : the metal-only ECO trial on release 1.2's top
.. ---------------------------------------------------------------------------

=========================================
Bayamo-DPD metal-only ECO trial record
=========================================

The trial change of ``eco/trial`` (CTRL.DONE_IRQ_OFF and ID revision 3)
was laid onto the spare cells of release 1.2's routed top by ``make
trial``, in run ET1. No cell was added, removed or moved, and fill stayed
where it was. The change took 9 spares in three clusters and routed 30
nets again. The trial is not released, and ``make signoff`` does not run
it.

.. image:: eco_trial.png
   :alt: the routed top with the spares that the trial used in red, the free spares in blue

The picture of run ET1 is ``eco_trial.png`` as committed at 896ccf5.
The file now shows run ET6, the trial on release 1.4's top.

1 Start
=======

Run ET1 started from release 1.2's top (``build/bayamo_dpd/final.*``,
DEF SHA-256 ed812d74c194fe3a) with its spare list of 46 clusters and 920
cells, and release 1.2's branch views. The trial copy is ``git archive``
of the branch with ``rtl.patch`` and ``tb.patch`` applied
(``make trial-src``). Two runs of ``make trial`` gave the same DEF
(SHA-256 832da77cebff57f9), in about three minutes each.

2 Patch
=======

2.1 Synthesis and proof
-----------------------

The changed RTL was synthesized with the flow's own script and every
library cell barred but the spare masters and the two flip-flops of the
existing registers (7 s). The cones that the patch copies then hold spare
kinds alone, so no mapping of gates onto kinds is needed, and the proof
checks exactly the cells that are laid out. A technology map of the
flow's gates onto the kinds would have needed a proof of its own. The
layout's own netlist was then compared with it endpoint by endpoint, and
4 of 5,546 endpoints differ. The patch, applied to the layout's netlist,
was proved equal to the new netlist, register by register with scan_en
held low, in the first round (70 s).
The endpoints and what mends them are given in the following table.

=================================  ============================  =====  ==========
Endpoint                           Mended by                     Cells  Whole cone
=================================  ============================  =====  ==========
hrdata[0] (ID bit 0)               old net XOR the decode of an  1      20
                                   ID read
hrdata[9] (CTRL bit 9)             old net OR the CTRL read and  3      14
                                   DONE_IRQ_OFF (AO22)
irq                                new cone                      2      2
u_regs.done_irq_off (D)            new cone, on a spare flop     2 + 1  2
=================================  ============================  =====  ==========

The whole cone is what a copy of the new logic would have taken. Where
an endpoint keeps its old net, the correction comes from the simulated
difference of the two functions, and 47 nets of the new cones were taken
from standing gates. The decode of an ID read came from a gate of
release 1.1's patch, so the revision cost one XOR2 (Bayamo-DPD
integration notes, section 9.3).

2.2 Spares
----------

Each cell took the nearest free spare of its kind, at most 10.9 um from
the centre of the pins that it connects to (the bar is 40 um). The spares
used are given by kind in the following table.

=======  ====  ======================================
Kind     Used  Spares
=======  ====  ======================================
AO22     1     spare_c027_ao22_0
AOI21    2     spare_c023_aoi21_0, spare_c027_aoi21_0
DFF      1     spare_c023_dff_0
INV      1     spare_c031_inv_0
NAND2    1     spare_c031_nand2_0
OAI22    2     spare_c023_oai22_0, spare_c027_oai22_0
XOR2     1     spare_c027_xor2_0
=======  ====  ======================================

Clusters c023, c027 and c031 keep 17, 16 and 18 of their 20 cells, and
911 spares are left (``build/trial/spares_left.rpt``). The new spare list
has the 9 used spares taken out.

2.3 Routing
-----------

30 nets were routed again, with the other 33,723 held as special wiring,
and spliced into release 1.2's DEF. The first splice was clean (0 wiring
faults, 0 markers), so no neighbour was added. The new wires lie on M1 to
M3 and their vias, so the masks from V3 up are unchanged for every net
that the change did not touch. Nets that it touched and that ran higher
before now run on M1 to M3 alone: a partial sign-off run that also kept
the upper layers counted 12 changes on V3 and M4 and 7 on V4 and M5,
among them the hclk leaf ``clknet_leaf_4__2049_``, so the trial's
configuration keeps the base layers and not those.

3 Timing of the touched paths
=============================

The touched paths are the paths through the drivers of the 30 routed
nets, and for the clock leaf every flop on it. They were timed with the
layout's parasitics, one mode and corner a session. The worst slack is
given in the following table, in ps.

=======  ======  =======  ======  =============================================
Mode     Corner  Setup    Hold    Worst hold path
=======  ======  =======  ======  =============================================
func     SS      +574.0   +49.7   hwdata[6] to u_regs.win_wdata[6]
func     FF      +826.8   +18.2   hwdata[6] to u_regs.win_wdata[6]
shift    SS      +5849.0  +55.3   hwdata[6] to u_regs.win_wdata[6]
shift    FF      +6287.1  +18.6   u_regs.u_sync_bank.stage2[1] to stage1[1]/SI
capture  SS      +737.7   +55.3   hwdata[6] to u_regs.win_wdata[6]
capture  FF      +826.8   +18.6   u_regs.u_sync_bank.stage2[1] to stage1[1]/SI
=======  ======  =======  ======  =============================================

No path needed a hold or slew repair, so none was mapped. The changed
endpoints themselves are given in the following table, in ps, in func.

=========================  ============  ===========  ============  ===========
Endpoint                   Setup at SS   Hold at SS   Setup at FF   Hold at FF
=========================  ============  ===========  ============  ===========
hrdata[0]                  +698.5        +228.1       +1082.0       +95.5
hrdata[9]                  +576.6        +245.9       +1012.1       +111.9
irq                        +1056.0       +201.4       +1256.2       +88.2
spare_c023_dff_0/D         +1191.5       +90.4        +1313.9       +37.3
=========================  ============  ===========  ============  ===========

The repair path was exercised apart from the trial, on a development
copy of the top with spares, by forcing two repairs: a DLY4 spare in front
of the spare flop's D raised its hold at FF from +37.3 to +82.1 ps, and a
DLY1 spare in front of ``u_regs.irq_en`` raised its hold from +32.0 to
+67.0 ps. That layout took two route rounds, the second with 2 neighbours
of the markers added, and ended clean.

4 Spare flop
============

The new register (u_regs.done_irq_off) took spare_c023_dff_0, 1.4 um from
u_regs.win_write, the nearest flop of the hclk tree that lies on a chain.
It joined that flop's leaf net (``clknet_leaf_4__2049_``) and its scan
enable, and follows it in chain 15 at position 246, so chain 15 holds 505
flops and the chains 503 to 514. Its clock arrival is given in the
following table, in ps, with that of its neighbour in parentheses.

=======  ==============  ====================  ====================
Mode     Clock           Insertion at SS       Insertion at FF
=======  ==============  ====================  ====================
func     hclk_root       191.8 (191.5)         106.2 (105.9)
shift    scan_clk_hclk   160.4 (160.1)         94.0 (93.7)
capture  scan_clk_hclk   160.4 (160.1)         94.0 (93.7)
=======  ==============  ====================  ====================

Every figure lies under the 350 ps cap. ``make trial-flush`` shifted a
flush pattern through all 16 chains of the trial's netlist with 0 wrong
cells and found every scan flop on one chain, the spare list's 45 unused
spare flops aside (17 passed, 0 failed). The chain check on the trial's
layout found scan_en at all 4,311 scan flops and blocks and 4,309 flops
on the chains, 503 to 514 a chain (1 passed, 0 failed).

5 Sign-off
==========

5.1 Configuration and bounds
----------------------------

``signoff/trial_bayamo_dpd.toml`` includes the top's locked limits and
copies the modes, macros, power, scan, structure and crossing tables of
the top's configuration. Its design file (``eco/trial/design.json``)
names the RTL and bench of the trial copy, and its equivalence check
takes the trial's RTL as the flow synthesizes it, whose structure is near
the layout's. Against the stage's own netlist, mapped onto the spare
masters alone, that check had not ended after 15 minutes. Sign-off takes
twelve runs in one bench, and the trial bench patch brings thirteen, so
the design file holds done_irq_off with the release's first eleven runs
(judged by the bench and on both netlists), and the release's run scale
stands as an extra bench, which counts for coverage and mutants alone. The frozen table keeps the base layers, placement, ports,
pins, pin order and outline against release 1.2's DEF (run TE2). Before
the run it bounded the change at no cell moved and at most 124 nets
routed again, six for each of the development run's 9 spares and two for
each of its 4 endpoints, doubled for neighbours of router markers. The
frozen check gave the figures in the following table.

=====================  ==========  =====
Figure                 ET1         Bound
=====================  ==========  =====
cells_added            0           .
cells_removed          0           .
cells_resized          0           .
cells_moved            0           0
nets_rerouted          31          124
Items kept             6 of 6      .
=====================  ==========  =====

Sign-off counts one net more than the stage's 30: the old irq driver net
(``eco_net_irq``), whose one load moved to the new logic, lost its wires
and is left with its driver alone.

5.2 Results
-----------

The whole run was made under the sign-off lock with ``--record``, so it
wrote the trial's figures to ``runs/signoff.csv``. Some of its lines are:

::

  PASS  frozen       6 of 6 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 196 s
  PASS  gatesim      24 of 24 items passed, 604 s
  PASS  mutants      2 of 2 items passed, 669 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS trial_bayamo_dpd: 30 passed; not applicable: antenna, rebuilt, faults, record

The bench passed its 12 runs, done_irq_off among them, and gatesim ran
them on the trial's synthesized and final netlists. Coverage reached
98.8% of lines and 96.6% of branches, and the mutants 30 of 30 and 18 of
20 (control).

The levels check reads the branch's own run F8, whose report was copied
into this build from the run that judged the same branch GDS. The slack,
cell area and power equal TE2's, since the touched paths are far from the
worst ones: setup +40.6 ps on the alignment unit's sum accumulation and
hold +13.7 ps. The wire length grew from 163,904 to 164,237 um. The rtl
check proved 3,859 of 4,339 registers' next states, as many as at TE2 of
its 4,338, and left the rest to 64 random runs of 20,000 cycles, with no
difference. The new register is among those left to the random runs
there; the equivalence check and the stage's own proof prove it.

6 Bench
=======

``make trial-bench`` on the trial copy passed every run of the trial
copy's ``design.json``, scale and done_irq_off among them (13 passed, 0
failed, the build 56 s). It runs the RTL; the runs on the trial's
netlists are sign-off's gatesim check (section 5), which leaves out run
scale.

``make metal-eco-fault`` on the trial's folder passed: the layout
session stopped at a 1 um bar (``no free DFF spare within 1.0 um of
(77.8, 75.3) for u_regs.done_irq_off; the nearest is 10.0 um away``), the
verdict failed the spare flop at a 50 ps cap, and the proof found the XOR
of hrdata[0] turned XNOR (exit 1).

7 Not checked
=============

* The trial's Liberty views and the hand-off were not written again,
  although hrdata[0], hrdata[9] and irq changed.
* The stage routes a touched standing net again from nothing, on M1 to
  M3, so its wires on M4 and M5 go. Keeping them was not tried.
* Spares are chosen by distance to the centre of the connected pins; no
  timing-driven choice was tried, and the stage maps the top only, not
  the branch.
* The hold and slew repairs were exercised on a development copy only,
  since the trial needed none.
* Sign-off's rtl check leaves the new register's next state, with 479
  others, to random runs; the equivalence check and the stage's own proof
  prove it.
* Run scale counts for coverage and mutants only, so it was not run on
  the trial's netlists.
