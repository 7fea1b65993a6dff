.. ---------------------------------------------------------------------------
.. place_bayamo_dpd.rst : top floorplan and placement with both branches
.. ---------------------------------------------------------------------------

==============================
bayamo_dpd placement
==============================

The top was taken from its netlist through floorplan, power grid, scan
swap and placement with the func constraints, with dpd_branch placed
twice from its LEF and per-corner timing views (``make place-top``). The
top's stages took 46 s on eight threads once the branch was placed, and
two clean runs gave identical reports. The figures below are from the
final run. Sections 1 and 2 compare runs on an earlier version of the
RTL, whose top had 65 fewer cells. The placed level is drawn in
``bayamo_dpd_place.png`` as committed at d394e4f; the file now shows
release 1.4's run TE8.

1 Floorplan
===========

The die follows the specification's derivation from the synthesized area
of both levels. The figures are given in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Cells, both levels          3,270.6 + 2 x 1,784.3 = 6,839.1 um2
Memories                    3,451.0 um2
Die at 53%, 1.8:1           187.11 x 103.95 um (1.800:1)
Core, 0.27 um margin        186.57 x 103.41 um
Starting utilization        53.3% of the core, 52.9% of the die
Branches                    east edge, main R0 above peaking MX, 8.9 um
                            channel between them
West strip                  transmit capture pair stacked, pins east
South edge                  observation capture (pins east), main master
                            (pins east), peaking master (pins west)
Pins                        samples and tx_clk west, outputs east,
                            observation and orx_clk south, bus, hclk and
                            test north
Grid                        rails M1 and M2, straps M5 and M6, M7 straps
                            every 10.8 um as supply pins, branches joined
                            M6 to M7
Signal layers               M2 to M7
==========================  ==============================================

The observation capture takes the south-west corner, below the transmit
capture pair, so that the two masters face each other across a 14 um
channel that holds the update logic. The first arrangement put the
observation capture between the strip and the masters, and the main
master's logic then lay behind its pins, which the floorplan check
caught. Each branch's output flops lie within 2 um of the top's output
ports, since the branches end at the core's east edge.

2 Placer repair
===============

The first placement let the placer repair slew and load during the
spread. It added 7,987 buffers, a sixth of the top's cell area, because
the nets were still long and crowded at that point. With those passes
off, the repair after placement needs far fewer, and the results are
compared in the following table (first floorplan in both columns).

===========================  ==========  ==========
Top, placed                  Repair in   Repair
                             the spread  after
===========================  ==========  ==========
Cells added                  8,220       1,230
Standard cell area um2       4,276       3,852
WNS tx_clk_occ, SS           +141.3 ps   +94.9 ps
WNS orx_clk_occ, SS          +132.2 ps   +176.9 ps
===========================  ==========  ==========

3 Timing and cells
==================

The placed level was timed with ideal clocks, 5% derates and the
constraints' uncertainty. The results are given in the following table
(``place_timing.rpt``). The clocks of the trees are the generated clocks
at the controllers' muxes. tx_clk, orx_clk and hclk themselves time only
the controllers' own registers.

============  ======  ======  ======
Clock         WNS SS  TNS SS  WNS FF
============  ======  ======  ======
tx_clk_occ    +80.1   0       +346.0
orx_clk_occ   +107.9  0       +780.5
hclk_root     +223.1  0       +318.9
============  ======  ======  ======

Times are in ps. The worst hold at FF is -13.7 ps, from the observation
capture's write data into its memory, and is left to the repair after
the clock tree. The longest paths are given in the following table.

===================================================  ==============  ======
Path                                                 Stage           Slack
===================================================  ==============  ======
u_tx_front.x1 to u_tx_front.pp_i_high                2, squarers     +80.1
u_tx_front.x1 to u_tx_front.pp_q_high                2, squarers     +81.0
u_engine.u_update.u_mul_v_q to u_engine.u_update     update product  +107.9
u_engine.u_align.u_env_z.square_q to .env            alignment       +118.5
hwdata to hreadyout                                  bus, in to out  +223.1
===================================================  ==============  ======

Placement added 1,107 buffers (13 of them for hold), 146 tie cells and
22 other cells, and 2,510 taps and end caps. Cells, taps and memories
fill 61.6% of the core beside the branches.

4 Instances
===========

The instance count for finding R10 is given in the following table. Taps,
end caps and fill are left out, and each branch counts once a copy.

================================  ======
Item                              Count
================================  ======
Synthesized, top                  22,875
Synthesized, dpd_branch x 2       24,974
Added at placement, top           1,275
Added at placement, branches      764
Removed by logic rebuilds         65
Placed instances                  49,823
================================  ======

5 Scan
======

After the floorplan 4,295 functional flops were swapped for their scan
twins. The 25 registers of u_occ_tx, u_occ_orx and u_hclk_root stay
plain, and so do the 10 flops with asynchronous reset in the reset
synchronizers. SE and SI both hang on scan_en until the chains are
stitched.

The chains are to be stitched by location after a first placement, in
the order planned in the following table. Together the levels hold 8,059
scan flops (top 721 on tx_clk, 2,962 on orx_clk and 612 on hclk, each
branch 1,745 on tx_clk and 137 on orx_clk), so the 16 chains hold 501 to
517 flops, within 4% of one another.

======  =======================================================  =====
Chains  Content, in shift order                                  Flops
======  =======================================================  =====
0-2     main branch segments 0-2 (470 tx_clk), 34 top tx_clk     504
3-5     peaking branch segments 0-2, 34 top tx_clk               504
6       top tx_clk                                               517
7       main segment 3 (335 tx_clk, lockup, 137 orx_clk),        504
        32 top orx_clk
8       peaking segment 3, 32 top orx_clk                        504
9-13    top orx_clk                                              501
14      393 top orx_clk, lockup, 109 hclk                        502
15      top hclk                                                 503
======  =======================================================  =====

Each domain crossing has a negative-level lockup latch (DLLx1), one in
each branch's fourth segment and one in chain 14. No chain ends on the
first stage of a synchronizer.

6 Not checked
=============

No clock tree was built and nothing was routed, so the slack holds for
ideal clocks only, and the branch views carry no tree either. The grid's
drop was not analysed. design.json does not yet list the engine's
submodules and ``rtl/top/shadow_send.sv``, so this run took the top's RTL
from a list of its own.
