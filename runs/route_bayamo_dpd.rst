.. ---------------------------------------------------------------------------
.. route_bayamo_dpd.rst : top from placement to routed GDS, both branches in
.. ---------------------------------------------------------------------------

===============================
bayamo_dpd routing and sign-off
===============================

The top was taken from its placement through scan stitching, clock trees,
routing on M2 to M7, the last repairs by mode, fill and GDS, with
dpd_branch placed twice from its routed views and merged from its own GDS
(``make final-top gds-top measure-top``). The top meets timing in every
mode and corner, and its layout checks pass. The open items are in the
sign-off configuration and constraints, the RTL and the power grid
(section 6). The routed level is drawn in ``bayamo_dpd_final.png``.

1 Stages
========

The stages and their wall times on eight threads are given in the
following table. The branch's own stages are in the record of its run.

=========  =============================================  ======
Stage      Work                                           Time s
=========  =============================================  ======
floorplan  outline, branches, memories, grid, pins        4.6
place      placement, 16 chains, port buffers, repair     46.3
cts        three trees, memory clock buffers, repair      39.3
route      global route, repair, detailed route           82.8
eco        shift, capture and func, one session each      75.2
final      fill, checks, DEF, netlist, extraction         20.6
gds        KLayout merge with the cells' and branch GDS   51.5
=========  =============================================  ======

2 Floorplan changes
===================

Three changes to the placed floorplan were needed before the level
routed:

* The branches stood flush with the die's north-east and south-east
  corners, and the branch LEF blocks M1 to M6. The output wires and the
  scan and bus pins above the main branch had 26 tracks for 71 nets
  (GRT-1285). Each branch now keeps a channel of 1.62 um to the die's
  edges, its outputs stay 1.89 um from their ports, and the north pins
  stand west of the branches.
* The branches were placed with ``-exact``, off the top's tracks. Without
  it the mirrored copy could not put M4 and M6 pins on track together
  (MPL-0005), so the branch has its pins on M4 alone.
* The first whole sign-off found a static drop of 3.6% at each branch,
  which it draws as one load at its centre. The M7 straps now stand at
  5.4 um, which keeps every feed point of the configuration on a strap of
  its net, and the drop at the branches fell under 2%. The transmit
  capture pair then dropped 2.36%, and M5 straps at 1.35 um were added
  over the memories, whose M4 supply bars are thin.

3 Scan chains
=============

The sixteen chains were stitched by location after global placement,
with each branch's segments from the branch's chain file
(``build/bayamo_dpd/scan_chains.txt``). A chain that holds a segment
starts with top flops of the segment's first clock, so that no scan-in
port drives a branch pin straight. The chains are given in the following
table; every chain holds 503 or 504 flops.

======  ================================================  ======
Chains  Content, in shift order                           Parity
======  ================================================  ======
0-5     34 top tx_clk, a branch's segment 0, 1 or 2       0
6, 7    32 top tx_clk, a branch's segment 3 (its own      0
        lockup latch between tx_clk and orx_clk)
8       453 top tx_clk, lockup latch, 50 top orx_clk      1
9-13    top orx_clk                                       0 or 1
14      orx_clk, lockup latch, hclk                       0
15      top hclk                                          1
======  ================================================  ======

``scripts/check_chains.py`` traces each chain in the final DEF, through
the branches by their chain file, and finds the recorded order and
parity, a lockup latch at each change of clock, no chain ending on a
synchronizer's first stage, and a spread of 0.2%.

4 Clock trees
=============

Each tree starts at its controller's clock mux, and the memories' clock
pins hang on buffers of their own beside the register tree's leaves. The
trees as measured by ``scripts/clock_report.tcl`` are given in the
following table, with each branch's flops counted at the top's arrival
at the branch pin plus the branch's own tree. Insertion is the latest
arrival with the late derate, counted from the clock's port.

=======  ======  =============  =========  =====  =====  ======
Mode     Corner  Clock          Insertion  Skew   Mean   Spread
=======  ======  =============  =========  =====  =====  ======
func     SS      tx_clk_occ     307.7      28.3   261.0  11.5
func     SS      orx_clk_occ    293.6      19.7   260.8  7.4
func     SS      hclk_root      191.7      7.3    172.8  3.0
func     FF      tx_clk_occ     173.3      16.8   146.8  11.0
func     FF      orx_clk_occ    161.8      14.6   145.1  8.4
shift    SS      scan_clk_tx    276.3      28.2   233.0  11.4
shift    SS      scan_clk_orx   329.7      19.7   296.0  7.4
=======  ======  =============  =========  =====  =====  ======

Times are in ps; capture repeats func on tx_clk_occ and orx_clk_occ.
Insertion stays under 350 ps from the tx_clk and orx_clk ports to every
flop and memory pin, skew under 80 ps and the port registers within
25 ps of each clock's mean. The eleven registers of each controller are
clocked straight from their port, and the tree builder brought them to
the gated tree's mean (271 ps on tx_clk at SS).

5 Routing and repairs
=====================

The global route ends with no overflow (25 gcell edges over the capacity
as reduced by the 25% adjustment, all with free tracks), and the
detailed route, every repair session and the final check leave no
marker. The first slack run found shift mode missing hold by 29.8 ps at
SS and 22.7 ps at FF on 22 to 123 endpoints, as given in the following
lines:

::

  fail hold/shift/SS: -0.029759 ns (at least 0), scan_in[11] to u_engine.u_window.mm_wdata[2]$_DFFE_PP_/SI
  fail hold/shift/FF: -0.022664 ns (at least 0), u_regs.cmd_req$_DFFE_PP_/QN to u_engine.u_sync_cmd.stage1$_DFF_P_/D

In shift all three trees carry the test clock, so the paths between
them are timed there, and the flow's repairs had seen func alone. The
last-repair stage now runs one session a mode on the routed database,
shift first, and repairs hold where a mode misses it. Shift took about
1,000 hold buffers, and every mode met hold afterwards. A later slack run
found 38 scan_en pins at 327 ps of slew against 320 ps, since that net is
held by case analysis and only the placement's repair buffered it; every
repair of a stage now takes it in.

6 Sign-off
==========

TF2 is pending.

7 Not checked
=============

The top is timed by the branch's Liberty views, not flat with both
copies' netlists and parasitics. The insertion into the branches adds
the branch's own figures measured at the branch's ports.
