.. ---------------------------------------------------------------------------
.. route_bayamo_dpd.rst : top from placement to routed GDS, both branches in
.. ---------------------------------------------------------------------------

===============================
bayamo_dpd routing and sign-off
===============================

The top was taken from its placement through scan stitching, clock trees,
routing on M2 to M7, the last repairs by mode, fill and GDS, with
dpd_branch placed twice from its routed views and merged from its own GDS
(``make final-top gds-top measure-top``). The last run, TF5, from commit
9dc7458, ends on SIGNOFF PASS with the branch's run F6 (section 8). The
routed level is drawn in ``bayamo_dpd_final.png`` as committed at
d394e4f; the file now shows release 1.4's run TE8.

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
* Sign-off draws each branch as one load at its centre, reached through
  the branch's M6 supply pins, so the drop there follows the M7 straps
  near the centre. The chip's M8 rows feed every strap they cross, so
  the feed points now lie on every strap (``scripts/feed_points.py``
  writes them from the DEF and fails when they no longer match). With
  the straps at 5.4 um this gave 2.26%; at 2.7 um, with the straps
  taking 40% of M7, where signals use about 1%, it gave 1.57% (TF4). An
  M7 grid of the branches alone was tried first and failed the grid
  check, because pdngen cut the core straps over the branches and left
  each branch's grid unjoined.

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
func     SS      tx_clk_occ     318.5      25.5   272.6  8.9
func     SS      orx_clk_occ    294.5      21.6   259.8  8.1
func     SS      hclk_root      205.8      3.1    188.1  1.5
func     FF      tx_clk_occ     175.5      16.7   152.4  5.5
func     FF      orx_clk_occ    162.4      16.5   145.5  10.2
func     FF      hclk_root      116.0      3.2    106.0  1.6
shift    SS      scan_clk_tx    314.9      25.5   270.1  8.8
shift    SS      scan_clk_orx   355.6      21.6   318.6  8.1
shift    SS      scan_clk_hclk  222.0      3.1    204.9  1.5
=======  ======  =============  =========  =====  =====  ======

Times are in ps, from run TF4; capture repeats func on tx_clk_occ and
orx_clk_occ. Insertion stays under 350 ps from the tx_clk and orx_clk
ports to every flop and memory pin, skew under 80 ps and the port
registers within 25 ps of each clock's mean, but for shift: scan_clk
reached the orx_clk tree 355.6 ps after its port, over the cap, which
TF5 mends (section 8.2). The
eleven registers of each controller are clocked straight from their
port, and the tree builder brought them to the gated tree's mean (278 ps
on tx_clk at SS).

5 Routing and repairs
=====================

The global route ends with no overflow (90 gcell edges over the capacity
as reduced by the 25% adjustment in TF4, all with free tracks), and the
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
shift first, and repairs hold where a mode misses it. In TF4 shift took
1,184 hold buffers and every mode met hold afterwards. Wire length is
156,351 um.

A later slack run found 38 scan_en pins at 327 ps of slew against 320 ps,
and after every repair took the net in, TF4's first run still found 44
SE pins at 371 ps, as given in the following line:

::

  fail slew/func/SS: 44 pins over; worst u_tx_front.e3[5]$_SDFF_PP0_/SE 0.3713 ns (at most 0.32)

The flow's timing gave those pins 24 to 30 ps, because a net under case
analysis propagates no slew, so the repair sized the tree against
nothing. The flow now repairs and counts that net with the port's case
analysis lifted, in every repair stage and in each mode's last session,
and the electrical check passes.

6 Sign-off
==========

Four whole runs were made, one at a time, each after the branch's own.
Their results are given in the following table, with the changes between
them from sections 2, 3 and 5.

=====================  ================  ================  ================  ================
Check                  TF1               TF2               TF3               TF4
=====================  ================  ================  ================  ================
slack, setup / hold    +70.5 / +13.3 ps  +59.5 / +13.9 ps  +34.7 / +14.3 ps  +70.3 / +13.6 ps
electrical             pass              pass              pass              pass
drc, lvs               peaking branch    pass              pass              pass
                       47 um low in GDS
ir                     3.6% at branches  3.5% at branches  pass, without     1.57%
                                                           branch power
structure              1 lockup latch    2 lockup latches  2 lockup latches  pass
crossings              scan ports        scan ports,       scan ports        pass
                                         scan_out[14]
constrained            scan_in, capture  pass              pass              pass
equiv, rtl             branch scan_in,   branch scan_in,   branch scan_in,   pass
                       RTL changed       RTL changed       RTL changed
levels                 fail              fail              fail              open (branch)
record                 no row            no row            no row            written
=====================  ================  ================  ================  ================

The drop between TF2 and TF3 in setup slack comes from the layout's
placement, which moved with the chain order; the worst path is on
tx_clk_occ at SS. The GDS of TF1 put the mirrored branch one height too
low: the branch LEF was named by a relative path, which KLayout read from
the DEF's folder and did not find, so the macro had no size. gds.py now
makes every path absolute and stops on a missing file. In TF2 chain 14
ended on ``u_regs.u_send_tx.q``, a listed crossing's source, which the
crossings check found reaching scan_out[14] unqualified; such registers no
longer end a chain.

TF3's failures were mended for TF4 as follows:

* structure: the lockup latches (``scan_lockup_*``) are listed under
  ``[[allow]]`` at both levels.
* crossings: every scan port is now timed against the clock of the flop
  that it meets, scan_in against its chain's first clock and scan_out
  against its last, from a table in the constraints. The chain check
  holds the layout to that table (``make chains-fault`` shows it failing
  a wrong one). The branch's bound from orx_clk to tx_clk then matched no
  path and was removed.
* equiv and rtl: the branches' segment inputs are held at 0 in the
  functional comparison. A branch reads them only while scan_en is high,
  which the branch's own equiv and rtl checks show with them free. The
  netlist was made again from the finished RTL.
* ir: see section 2. Each branch now counts with its own run's 22.1 mW.
* electrical: the scan_en tree, see section 5.

TF4's verdict is given in the following lines:

::

  OPEN  levels       0 of 1 items passed, 0 s
          fail dpd_branch: build/signoff/dpd_branch/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN bayamo_dpd (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every mode meets setup and hold at every corner in TF4. The worst figures
by mode are given in the following table.

=======  ============  ===========  ============  ===========
Mode     Setup SS ps   Hold SS ps   Setup FF ps   Hold FF ps
=======  ============  ===========  ============  ===========
func     +70.3         +34.1        +290.9        +13.6
shift    +423.6        +34.1        +636.7        +13.6
capture  +70.3         +34.1        +293.8        +13.6
=======  ============  ===========  ============  ===========

TNS is zero in every mode. No cell is SLVT, and LVT takes 10% of the
logic cells (``scripts/vt_share.py``). The layout flow's own timing of
the routed branch in capture read 107 ps of negative setup slack where
sign-off found +24.9 ps; the cause is given in the branch's record,
section 8.

7 Not checked
=============

Sign-off times the top by the branch's Liberty views; the flat timing of
both levels (``make flat-timing``, ``flat_timing.rst``) times them as one
netlist. Sign-off's drop analysis draws each branch as one load, so the
drop inside a branch comes from the branch's own run (0.91%) and adds to
the top's.

8 Run TF5
=========

Sections 1 to 7 record the runs up to TF4; their tables name that run.
TF5 was made after the locked limits were corrected (the branch binds its
clocks by name and times shift at 10 ns, and the top's outline is held to
19,500 um2) and after three findings of TF4, each fixed at its cause:
insertion over 350 ps in shift, the 1,184 hold buffers of shift, and the
layout tool's capture timing (the branch's record, section 8). The layout
was rebuilt from the floorplan of both levels with every session timing
gate inputs apart.

8.1 Shift hold buffers
----------------------

TF4's shift session found 319 endpoints under the 10 ps hold margin
(-62.4 ps at SS, -42.1 ps at FF) and inserted 1,184 hold buffers. The
routed database from before that session was timed again in shift, one
corner a session. The endpoints under the margin at FF are grouped by
launch and capture clock in the following table. The skew is the late
arrival at the capture clock pin less the early arrival at the launch
clock pin on the group's worst path, counted from the scan_clk port, in
ps.

=============  =============  ========  ========  =======  ========  ======  =======  =====
Launch         Capture        End pins  Under 10  Below 0  Worst ps  Launch  Capture  Skew
=============  =============  ========  ========  =======  ========  ======  =======  =====
scan_clk_hclk  scan_clk_orx   D         98        95       -42.1     104.5   184.9    80.4
scan_clk_hclk  scan_clk_tx    D         193       142      -13.5     104.5   158.2    53.8
scan_clk_tx    scan_clk_orx   D         28        1        -6.9      136.7   183.3    46.6
scan_clk_orx   scan_clk_tx    D         0         0        +35.9     158.2   160.8    2.6
scan_clk_tx    scan_clk_hclk  D         0         0        +56.2     136.9   120.8    -16.1
scan_clk_orx   scan_clk_hclk  D         0         0        +73.8     158.4   121.2    -37.2
=============  =============  ========  ========  =======  ========  ======  =======  =====

Every one of the 319 endpoints is the D pin of a scan flop at the far end
of a functional crossing: the window data and command from ``u_regs``
into ``u_engine``, the transmit shadow load from ``u_regs.u_send_tx``
into ``u_shadow_tx``, and the switch handshake from ``u_tx_front`` into
``u_engine``. No SI pin, lockup latch, branch pin or scan port is among
them; the chains' own hops had at least +13.8 ps at FF (SI within each
tree), +77.7 ps into the lockup latches and +94.1 ps into the branches'
scan_in pins. Chain order therefore accounts for none of the buffers.
Func and capture cut these crossings for hold; shift had no exception,
and the scan flop's Liberty keeps its hold check on D whatever SE holds.
Tree balance decides which crossings miss: the hclk tree (616 sinks) is
clocked 40 to 46 ps before the tx_clk and orx_clk trees at FF, and the
scan_clk leg reached the orx_clk mux about 20 ps after the other two. Of
the 80.4 ps of skew on the worst path, 32.1 ps lay between the two muxes
and 48.3 ps below them.

Balancing the trees was tried in timing sessions that wrote nothing: a
delay after the hclk mux of 45 ps at FF (80 ps at SS) left 4 endpoints
under the margin, but 30 ps left 20 and 60 ps made 3 fail from orx_clk
into hclk, a window too narrow to hold at both corners. Since scan_en
holds every scan flop on SI in shift, the D pins capture nothing there,
and shift now cuts hold from the other two trees into the D pins of each
tree's scan flops (``constraints/bayamo_dpd/crossings.sdc``). The chain
check proves on the layout that every SE pin hangs on the scan_en port
through buffers alone, not inverted (4,297 of 4,297 flops and branch
pins in TF5), and ``make chains-fault`` shows it failing on a flop taken
off scan_en. Chain hops, lockup latches and flops without scan keep
their checks. TF5's shift session found hold met (+13.6 ps) and
inserted no buffer.

8.2 Insertion in shift
----------------------

The project's clock summary now caps insertion at 350 ps on the tx_clk
and orx_clk trees in every mode, including scan_clk_tx and scan_clk_orx
in shift. On TF4's layout it fails, as given in the following line:

::

  shift    SS     scan_clk_orx     3249     355.6    21.6   318.6     8.1  FAIL insertion

The scan_clk leg ran from the north pin through a BUFx2 port buffer and
two BUFx3 and BUFx2 length buffers that repair had added, and reached the
orx_clk mux 130 ps after the port at SS, against about 70 ps for the
orx_clk leg to the same mux in func. The leg's port buffer is now a
BUFx16f that drives the three muxes alone; the net is routed as a clock
and repair leaves both (``flow/common/place.tcl``, ``clock_legs`` in the
top's settings). The trees as measured on TF5 are given in the following
table, in ps.

=======  ======  =============  =========  =====  =====  ======
Mode     Corner  Clock          Insertion  Skew   Mean   Spread
=======  ======  =============  =========  =====  =====  ======
func     SS      tx_clk_occ     320.9      22.2   280.7  5.6
func     SS      orx_clk_occ    297.7      25.3   260.7  9.7
func     SS      hclk_root      192.2      3.6    175.1  2.2
func     FF      tx_clk_occ     180.9      15.9   159.1  5.0
func     FF      orx_clk_occ    163.5      17.8   146.3  11.4
func     FF      hclk_root      107.4      2.8    98.1   1.3
shift    SS      scan_clk_tx    276.7      22.2   239.4  5.6
shift    SS      scan_clk_orx   260.5      25.4   226.1  9.7
shift    SS      scan_clk_hclk  160.8      3.6    146.5  2.2
shift    FF      scan_clk_tx    162.4      15.9   141.6  5.0
shift    FF      scan_clk_orx   148.9      17.9   132.4  11.4
shift    FF      scan_clk_hclk  95.3       2.8    86.9   1.3
capture  SS      tx_clk_occ     320.9      22.2   280.7  5.6
capture  SS      orx_clk_occ    297.7      25.3   260.7  9.7
capture  SS      scan_clk_hclk  160.8      3.6    146.5  2.2
capture  FF      tx_clk_occ     180.9      15.9   159.1  5.0
capture  FF      orx_clk_occ    163.5      17.8   146.3  11.4
capture  FF      scan_clk_hclk  95.3       2.8    86.9   1.3
=======  ======  =============  =========  =====  =====  ======

The longest insertion on the two capped trees is 320.9 ps (tx_clk_occ at
SS, func and capture) and 276.7 ps in shift. Skew is at most 25.4 ps and
the port registers lie within 11.4 ps of each mean. Insertions that end
on a memory clock pin rest on the memories' typical-only views and are
estimates.

8.3 Sign-off
------------

TF5 ran after the branch's F6 and ends on SIGNOFF PASS, as given in the
following line:

::

  SIGNOFF PASS bayamo_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst figures by mode are given in the following table.

=======  ============  ===========  ============  ===========
Mode     Setup SS ps   Hold SS ps   Setup FF ps   Hold FF ps
=======  ============  ===========  ============  ===========
func     +82.3         +35.0        +286.2        +11.7
shift    +374.1        +35.0        +615.0        +11.7
capture  +82.3         +35.0        +286.4        +11.7
=======  ============  ===========  ============  ===========

TNS is zero in every mode. The static drop is 1.57% on VDD and 1.45% on
VSS (limit 2%), power 77.5 mW at SS (72.2 mW of it the memories and
branches), port skew 4.4 ps and clock slew 27.7 ps at TT. The outline is
19,450.1 um2 (goal: at most 19,500), cell area 4,342 um2, wire length
155,597 um. Against TF4: setup +82.3 for +70.3 ps, hold +11.7 for
+13.6 ps, 1,184 fewer hold buffers, and shift insertion 260.5 for
355.6 ps on the orx_clk tree.
