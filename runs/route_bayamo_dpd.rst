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
mode and corner, and its layout checks pass but for the static drop at
the branches. The other open items are in the sign-off configuration and
constraints and in the RTL (section 6). The routed level is drawn in ``bayamo_dpd_final.png``.

1 Stages
========

The stages and their wall times on eight threads are given in the
following table. The branch's own stages are in the record of its run.

=========  =============================================  ======
Stage      Work                                           Time s
=========  =============================================  ======
floorplan  outline, branches, memories, grid, pins        4.4
place      placement, 16 chains, port buffers, repair     53.3
cts        three trees, memory clock buffers, repair      19.2
route      global route, repair, detailed route           35.0
eco        shift, capture and func, one session each      38.0
final      fill, checks, DEF, netlist, extraction         8.7
gds        KLayout merge with the cells' and branch GDS   34.5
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
* The first whole sign-off found a static drop of 3.6% at each branch.
  The M7 straps now stand at 5.4 um, which keeps every feed point of the
  configuration on a strap of its net. A partial run then showed the
  transmit capture pair at 2.36%, and M5 straps at 1.35 um were added
  over the memories, whose M4 supply bars are thin; the pair now drops
  1.75%. The drop at the branches stayed at 3.5% (section 6).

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
func     SS      tx_clk_occ     302.9      20.4   263.0  6.8
func     SS      orx_clk_occ    296.6      20.1   261.7  5.5
func     SS      hclk_root      192.2      3.1    174.7  1.7
func     FF      tx_clk_occ     166.4      13.0   147.2  4.3
func     FF      orx_clk_occ    166.1      17.1   147.6  9.4
func     FF      hclk_root      108.2      3.6    98.2   2.0
shift    SS      scan_clk_tx    313.5      20.4   274.2  6.7
shift    SS      scan_clk_orx   319.8      20.1   284.7  5.4
shift    SS      scan_clk_hclk  219.9      3.1    202.5  1.7
=======  ======  =============  =========  =====  =====  ======

Times are in ps; capture repeats func on tx_clk_occ and orx_clk_occ.
Insertion stays under 350 ps from the tx_clk and orx_clk ports to every
flop and memory pin, skew under 80 ps and the port registers within
25 ps of each clock's mean. The eleven registers of each controller are
clocked straight from their port, and the tree builder brought them to
the gated tree's mean (273 ps on tx_clk at SS).

5 Routing and repairs
=====================

The global route ends with no overflow (42 gcell edges over the capacity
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
shift first, and repairs hold where a mode misses it. In the final run
shift took 980 hold buffers and capture 6, and every mode met hold
afterwards. Wire length is 151,151 um. A later slack run
found 38 scan_en pins at 327 ps of slew against 320 ps, since that net is
held by case analysis and only the placement's repair buffered it; every
repair of a stage now takes it in.

6 Sign-off
==========

Three whole runs were made, one at a time, each after the branch's own.
Their results are given in the following table, with the changes between
them from sections 2, 3 and 5.

=====================  ==================  ==================  ==================
Check                  TF1                 TF2                 TF3
=====================  ==================  ==================  ==================
slack, setup / hold    +70.5 / +13.3 ps    +59.5 / +13.9 ps    +34.7 / +14.3 ps
electrical             pass                pass                pass
drc, lvs               branch peak 47 um   pass                pass
                       low in the GDS
ir                     3.6% at branches    3.5% at branches    pass, branch power
                                                               not counted
structure              1 lockup latch      2 lockup latches    2 lockup latches
crossings              scan ports          scan ports,         scan ports
                                           scan_out[14]
constrained            scan_in, capture    pass                pass
equiv, rtl             branch scan_in,     branch scan_in,     branch scan_in,
                       RTL changed         RTL changed         RTL changed
levels, record         fail, no row        fail, no row        fail, no row
=====================  ==================  ==================  ==================

The drop between TF2 and TF3 in setup slack comes from the layout's
placement, which moved with the chain order; the worst path is on
tx_clk_occ at SS. The GDS of TF1 put the mirrored branch one height too
low: the branch LEF was named by a relative path, which KLayout read from
the DEF's folder and did not find, so the macro had no size. gds.py now
makes every path absolute and stops on a missing file. In TF2 chain 14
ended on ``u_regs.u_send_tx.q``, a listed crossing's source, which the
crossings check found reaching scan_out[14] unqualified; such registers no
longer end a chain.

The failures of TF3 and their causes are these:

* structure, latch: the lockup latches of chains 8 and 14 need an
  ``[[allow]]`` entry in the sign-off configuration.
* crossings, func and capture: the constraints hold every scan_out to
  tx_clk in func and to scan_clk in capture, while chains 6 to 15 end on
  orx_clk or hclk registers (10 and 14 endpoints). scan_out and the chain
  ends need clocks of their own chain, or a static crossing entry.
* equiv and rtl, macros: the branches' scan_in pins are tied low in the
  synthesized netlist and stitched in the layout; the ``[[inserted]]``
  entry covers the top's scan ports but not these 8 block pins.
* rtl, registers: 477 registers undecided after ``rtl/top/shadow_send.sv``
  and the engine changed since the netlist was synthesized; the netlist
  must be made again from the finished RTL.
* ir: TF2 counted each branch at its own run's 22.1 mW and found 3.5%
  (22.1 mV) at the branches, over the top's 2%. Sign-off draws a branch
  as one load on its pins, and the feed points lie only on every other M7
  pair at a 20 um row pitch. TF3 found the branch's GDS changed after its
  own run, counted no branch power (33.2 mW in all, against 77.3 mW) and
  passed; that pass does not stand.
* levels and record: the branch's own run must pass on this GDS, and a
  run with ``--record`` writes the row of runs/signoff.csv.

Every mode meets setup and hold at every corner in TF3. The worst figures
by mode are given in the following table.

=======  ============  ===========  ============  ===========
Mode     Setup SS ps   Hold SS ps   Setup FF ps   Hold FF ps
=======  ============  ===========  ============  ===========
func     +34.7         +36.1        +293.1        +14.3      
shift    +425.8        +36.1        +636.3        +14.3      
capture  +34.7         +36.1        +306.7        +14.3      
=======  ============  ===========  ============  ===========

TNS is zero in every mode. No cell is SLVT, and LVT takes 16% of the
logic cells (``scripts/vt_share.py``).

7 Not checked
=============

The top is timed by the branch's Liberty views, not flat with both
copies' netlists and parasitics. The insertion into the branches adds
the branch's own figures measured at the branch's ports.
