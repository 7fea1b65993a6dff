.. ---------------------------------------------------------------------------
.. eco_trial_1229.rst : the metal-only ECO trial on the 1228.8 MHz grade
.. ---------------------------------------------------------------------------

=============================================================
Bayamo-DPD metal-only ECO trial record, 1228.8 MHz grade
=============================================================

The trial change of ``eco/trial`` (CTRL.DONE_IRQ_OFF and ID revision 3)
was laid onto the spare cells of the 1228.8 MHz grade's routed top by
``make trial-1229``, at tx_clk 813.80 ps and orx_clk 1627.60 ps. Run ET2
routed every touched net on M2 and M3 alone, as release 1.2's stage did,
and run ET3 let each standing net use the layers that it ran on, which is
now the stage's default. No cell was added, removed or moved in either.
Both took the same 9 spares in three clusters, and ET3 routed 31 nets
again. The trial's sign-off on the grade was not run.

1 Start
=======

Both runs started from the grade's levels as built in the main tree
(``build/bayamo_dpd_1229`` and ``build/dpd_branch_1229``), copied into
this build unchanged: the top's DEF has SHA-256 ff4b7ef2ff346e71 and its
spare list holds 45 clusters and 900 cells, placed with the logic. The
trial copy is that of ``make trial-src``. Each run took about two minutes
at four threads. The commands were these:

::

  make trial-1229 THREADS=4
  make metal-eco GRADE=1229 VTS='LVT RVT SLVT' NET_LAYERS=low THREADS=4 \
    ECO_RTL=build/trial/src ECO_OUT=build/trial_1229_low
  make metal-eco-fault GRADE=1229 VTS='LVT RVT SLVT' THREADS=4 ECO_OUT=build/trial_1229
  make trial-1229-flush THREADS=4

ET2 was first made with the stage of commit 02de11d, which still routed
through ``hold_route.tcl``. The second command above, with the stage's
own route session of commit 9463974, gave the same DEF (SHA-256
4d1590bfa68e7b4c). ET3 was made with the stage of commit dc5e1ba and gave
DEF f21fe7e157f7115f in two runs.

2 Changes to the stage
======================

The stage had been tried on the base grade alone. On the grade it needed
the following changes, each in a commit of its own.

* GRADE reaches synthesis and every session of the stage, the base and
  branch default to the grade's levels, and the verdict holds the tx_clk
  and orx_clk periods that each timing session read to those of the grade
  in the constraints. Before, only a GRADE in the caller's environment
  reached the sessions, and nothing showed which periods were timed.
* The grade marks its spares and their tie nets dont_touch at placement,
  and the database refused the first connection, to spare_c029_oai22_0,
  which stopped the layout session (Bayamo-DPD flow tools, section 6). The
  mark is now lifted for the edits and set again on all 911 cells and
  nets, in the final database as well, which is read from the routed DEF
  and had lost every mark.
* The map skipped every cell of the layout's netlist without a Liberty
  view. With the base grade's VTS it would have dropped the grade's 71
  SLVT masters unseen. A master of logic without a view now stops the map.
* Each routed net gets a layer range of its own (section 5), and a layer
  check compares the routed DEF with the base after every clean route.
* The timing sessions also give the slack of each endpoint that the patch
  drives, and the proof's fault turns the first XOR2 or XNOR2 of the patch,
  since the grade's patch holds no XOR2.

3 Patch
=======

The changed RTL was synthesized onto the spare masters and the two
flip-flops of the existing registers, with the grade's constraints: its
estimate read tx_clk at 814 ps, which the spare masters alone miss by 40
ps over the whole top, a figure that no laid-out cone depends on. Four
of 5,546 endpoints differ, as at the base grade, and the patch was proved
equal to the new netlist in the first round (26.4 s). The endpoints and
what mends them are given in the following table.

=================================  ============================  =====  ==========
Endpoint                           Mended by                     Cells  Whole cone
=================================  ============================  =====  ==========
hrdata[0] (ID bit 0)               old net XNOR the decode of    1      26
                                   an ID read
hrdata[9] (CTRL bit 9)             old net OR the CTRL read and  3      15
                                   DONE_IRQ_OFF (AO22)
irq                                new cone                      2      2
u_regs.done_irq_off (D)            new cone, on a spare flop     2 + 1  2
=================================  ============================  =====  ==========

44 nets of the new cones were taken from standing gates. The standing
gate that decodes an ID read gives the decode inverted on the grade's top,
so the revision took an XNOR2 where ET1 took an XOR2.

4 Spares
========

Each cell took the nearest free spare of its kind, at most 18.7 um from
the centre of the pins that it connects to (the bar is 40 um). The spares
used are given by kind in the following table.

=======  ====  ========================================
Kind     Used  Spares
=======  ====  ========================================
AO22     1     spare_c033_ao22_0
AOI21    2     spare_c029_aoi21_0, spare_c032_aoi21_0
DFF      1     spare_c029_dff_0
INV      1     spare_c032_inv_1
NAND2    1     spare_c033_nand2_0
OAI22    2     spare_c029_oai22_0, spare_c032_oai22_0
XNOR2    1     spare_c033_xnor2_0
=======  ====  ========================================

Clusters c029, c032 and c033 keep 17 of their 20 cells each, and 891
spares are left (``build/trial_1229/spares_left.rpt``). The new spare list
has the 9 used spares taken out.

5 Routing
=========

5.1 Layers
----------

The layout session left 30 nets to route, 21 of them standing and 9 of
the patch. In the grade's top 12 of the standing ones ran above M3, two of
them up to M7, and so did _2250_, a neighbour that both runs added at a
marker. ET2 moved all of them onto M2 and M3. In ET3 the route session
gives each standing net the
range from M2 to the highest layer that it used in the base DEF (M3 at
least), and each net of the patch M2 to M3. The router keeps to a range
but for the ways into pins, and the layer check fails on any wire above
it. The two runs are compared in the following table.

=================================  ==============  ==============
Figure                             ET2 (M2, M3)    ET3 (own)
=================================  ==============  ==============
Route rounds to a clean splice     3               2
Neighbours added at markers        3               1
Nets routed                        33              31
Nets with wire above M3            0               13
Wire of the routed nets, um        712.8           691.2
Of it above M3, um                 0               210.3
Vias of the routed nets            973             823
Wiring faults, markers             0, 0            0, 0
Masks changed                      M1 to M7,       M1 to M7,
                                   V1 to V6        V1 to V6
=================================  ==============  ==============

The wire and vias count every net that a run routed, so ET2's hold its
two extra neighbours. Before the change the standing nets of ET3 had
304.3 um of wire, 174.3 um of it above M3, and 510 vias. The nets that ran above M3 before are
given with their ranges in the following table (``metal_layers.rpt``).

=====================  ==================  =======  ==================
Net                    Before              Range    ET3
=====================  ==================  =======  ==================
_1606_, _1608_         M1 to M4            M2-M4    M1 to M4
u_regs._0217_          M1 to M4            M2-M4    M1 to M4
clknet_leaf_17__2051_  M1 to M4            M2-M4    M1 to M4
spare_c032_lo          M1 to M4            M2-M4    M1 to M4
_2071_, _2250_         M1 to M5            M2-M5    M1 to M5
net30731               M1 to M5            M2-M5    M1 to M5
u_regs._0091_          M1 to M5            M2-M5    M1 to M5
net31276               M1 to M5            M2-M5    M1 to M4
_2092_                 M1 to M6            M2-M6    M1 to M5
_2119_                 M1 to M7            M2-M7    M1 to M6
_2129_                 M1 to M7            M2-M7    M1 to M5
=====================  ==================  =======  ==================

5.2 Masks
---------

The masks changed are the same in both runs. A touched net is routed
from its pins, so its old wires leave every layer that they used, and the
layer check found shapes changed on every layer from M1 to the highest
that a touched net had used:

::

  layer  nets changed
  V0     0
  M1     31
  V1     31
  M2     32
  V2     32
  M3     32
  V3     13
  M4     13
  V4     8
  M5     8
  V5     3
  M6     3
  V6     2
  M7     2
  V7     0
  masks changed: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
  routed nets 31, 13 with wire above M3; nets left without wire 1 (net17497)

Keeping the nets on M2 and M3 therefore spares no mask, and on this top
it cost one route round and 150 vias more. The net left without wire is
the old irq driver's net, whose one load moved to the new logic. Every
other net kept its shapes exactly.

6 Timing of the touched paths
=============================

The touched paths are the paths through the drivers of the routed nets,
and for the clock leaf every flop on it. They were timed with the
layout's parasitics at the grade's periods, one mode and corner a
session, and every session read tx_clk at 813.80 ps and orx_clk at
1627.60 ps. The worst slack is given in the following table, in ps.

=======  ======  =========  ========  =========  ========
Mode     Corner  ET3 setup  ET3 hold  ET2 setup  ET2 hold
=======  ======  =========  ========  =========  ========
func     SS      +502.5     +51.7     +169.1     +51.3
func     FF      +977.8     +15.8     +487.3     +15.5
shift    SS      +5777.5    +51.7     +5786.2    +51.3
shift    FF      +6252.8    +15.8     +6256.7    +15.5
capture  SS      +5777.5    +51.7     +169.1     +51.3
capture  FF      +6252.8    +15.8     +487.3     +15.5
=======  ======  =========  ========  =========  ========

ET3's worst setup path is hrdata[9] from u_regs.dp_word[1], and its worst
hold path u_regs.u_send_tx.q[59] to u_regs.main_cfg[50]/SI, the spare
flop's neighbour on the touched clock leaf (+15.9 ps in the base). ET2's
worst setup path (u_shadow_tx.q[4] to u_tx_front.s4_e18[13]/D) runs
through a tx_clk neighbour that ET2 alone routed again, and stood at
+170.8 ps in the base. No path needed a hold or slew repair, so none was
mapped. The changed endpoints are given in the following table, in ps, in
func, with the base timed by the same session on the grade's own
database.

=========================  ===========  ============  ===========  ============
Endpoint                   Setup at SS  Hold at SS    Setup at FF  Hold at FF
                           base, ET3    base, ET3     base, ET3    base, ET3
=========================  ===========  ============  ===========  ============
hrdata[0]                  +730.3,      +194.8,       +1091.9,     +87.9,
                           +670.8       +229.5        +1063.9      +102.8
hrdata[9]                  +578.7,      +194.5,       +1014.5,     +87.9,
                           +502.5       +249.8        +977.8       +114.5
irq                        +1111.0,     +201.5,       +1274.2,     +90.2,
                           +1040.9      +198.1        +1247.5      +89.2
spare_c029_dff_0/D         tied,        tied,         tied,        tied,
                           +1191.3      +96.3         +1314.0      +37.8
=========================  ===========  ============  ===========  ============

ET2 gave these endpoints within 9 ps of ET3 (hrdata[9] +511.2 ps at SS).

7 Spare flop
============

The new register took spare_c029_dff_0, 0.6 um from u_regs.main_cfg[50],
the nearest flop of the hclk tree that lies on a chain. It joined that
flop's leaf net (``clknet_leaf_17__2051_``) and its scan enable, and
follows it in chain 15 at position 219, so chain 15 holds 505 flops and
the chains 504 to 505. Its clock arrival in ET3 is given in the following
table, in ps.

=======  ==============  ===============  ===============
Mode     Clock           Insertion at SS  Insertion at FF
=======  ==============  ===============  ===============
func     hclk_root       180.9            102.6
shift    scan_clk_hclk   151.3            90.4
capture  scan_clk_hclk   151.3            90.4
=======  ==============  ===============  ===============

Every figure lies under the 350 ps cap. ``make trial-1229-flush`` shifted
a flush pattern through all 16 chains of ET3's netlist with 0 wrong cells
and found every scan flop on one chain, the 44 unused spare flops aside
(17 passed, 0 failed). The chain check on ET3's layout found scan_en at
all 4,311 scan flops and blocks and 4,309 flops on the chains (1 passed,
0 failed).

8 Faults
========

``make metal-eco-fault`` on ET3's folder passed, with all six faults
failing as they must. The stage's own lines were these, and the proof of
the turned XNOR2 ended not equivalent (exit 1):

::

  metal_eco_map: 77 masters of build/bayamo_dpd_1229/final.v have no Liberty view (AND2x2_ASAP7_75t_L, ..)
  metal_eco: no free DFF spare within 1.0 um of (78.4, 70.7) for u_regs.done_irq_off$_DFFE_PP_; the nearest is 5.0 um away
  FAIL _0160_ has wire on M3, above its range M2-M2
  FAIL func SS: spare_c029_dff_0 on hclk_root at 180.9 ps, over the cap of 50 ps
  FAIL func SS: tx_clk timed at 813.80 ps, not the 904.22 ps of grade base

9 Base grade
============

The stage was run again on release 1.2's top (DEF ed812d74c194fe3a),
whose final database, netlist, lists and branch views were copied from
the main tree. With ``NET_LAYERS=low`` it gave run ET1's DEF again
(SHA-256 832da77cebff57f9) and ET1's figures, so ``make trial`` now passes
that setting. With each net on its own layers the same change took 2
route rounds, routed 31 nets, 12 of them above M3, and changed the same
masks (M1 to M5, V1 to V4), with the worst setup +572.5 ps against
+574.0 ps and the worst hold +18.6 ps against +18.2 ps (DEF
5e0e3095d8512863). ``make metal-eco-fault ECO_OUT=build/trial_base`` on
that run passed, all six faults failing, the grade's among them
(``tx_clk timed at 904.22 ps, not the 813.80 ps of grade 1229``).

10 On the grade's final layout (run ET4)
========================================

The grade's top was laid out again after runs ET2 and ET3, when the
branch's views took the grade's own guards (grade run record, section 3),
so the trial ran once more on the released layout (top DEF SHA-256
f820dc16abe8320f), with ``make THREADS=4 trial-1229`` and
``make THREADS=4 trial-1229-flush`` at commit e41ea08 (run ET4): the same
9 spares (AO22, two AOI21, DFF, INV, NAND2, two OAI22, XNOR2), 33 nets
routed again in two rounds, 14 of them above M3, every mask from M1 to M7
changed, and one net left without wire, a driver whose loads the patch
moved. The touched paths' worst setup was +417.7 ps (func, SS, to
``hrdata[9]``) and hold +15.7 ps (FF); METAL ECO PASS, the flush 17
passed and the chain check passed (chains of 504 and 505 flops).

11 Not run and not checked
==========================

* The trial's sign-off on the grade was not run, and no sign-off
  configuration of the trial exists for the grade. The frozen, equivalence
  and netlist bench checks of sign-off have therefore not seen ET3.
* The trial's GDS, Liberty views and hand-off were not written for the
  grade, and ``runs/runs.rst`` does not list ET2 and ET3.
* The figures of the base in section 6 come from the timing session run by
  hand on the grade's own database, with the patch's port endpoints alone.
* The router keeps to a range "as far as it can"; the layer check finds
  a wire above its range, but only after the route, and the stage then
  stops rather than routing again.
* The upper wires of a touched net are not kept. A route that kept the
  parts of an old wire that still serve might change fewer masks, and it
  was not tried.
* Spares are still chosen by distance to the centre of the connected
  pins, and the repair path was not exercised, since neither run needed a
  repair.
