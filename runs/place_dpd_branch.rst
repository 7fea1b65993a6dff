.. ---------------------------------------------------------------------------
.. place_dpd_branch.rst : dpd_branch floorplan and placement at 1105.92 MHz
.. ---------------------------------------------------------------------------

==============================
dpd_branch placement
==============================

dpd_branch was taken from its netlist through floorplan, power grid, scan
swap and placement with the func constraints (``make place-branch``), and
its views were written for the top (``make abstract-branch``). The stages
took 18 s together on eight threads, and two clean runs gave identical
reports. The placed block is drawn in ``dpd_branch_place.png`` as
committed at d394e4f; the file now shows release 1.4's run F12.

1 Floorplan
===========

The core is 45.09 um high, so that two copies stack on the top's east
edge, and its width puts the synthesized cells and both tables at 55%.
The figures are given in the following table.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Cells and tables            1,784.3 + 561.8 um2
Core                        94.61 x 45.09 um
Die, 1.08 um margin         96.77 x 47.25 um
Starting utilization        55.0%
Tables                      north-west corner, pins east (MY), 1 um halo
Pins                        write port west below the tables, transmit
                            inputs west above, outputs east
Grid                        rails M1 and M2, straps M5 and M6, pins M6
Signal layers               M2 to M6
==========================  ==============================================

The tables stand 3 um from the west edge, so that input wires can climb
to M5 and M6, which pass over them. The write port and orx_clk take the
lowest part of the west edge, which lies nearest the top's centre in both
copies.

2 Timing and cells
==================

The placed block was timed with ideal clocks, 5% derates and the
constraints' uncertainty. The results are given in the following table
(``place_timing.rpt``).

=========  ======  ========  ======  ========
Clock      WNS SS  TNS SS    WNS FF  Hold FF
=========  ======  ========  ======  ========
tx_clk     +47.4   0         +288.0  -14.3
orx_clk    +734.5  0         +796.4  -11.8
=========  ======  ========  ======  ========

Times are in ps. Both hold misses end at a table's pins (``s5_e18[17]``
into the gain table's read address, ``sens_fields[61]`` into the
sensitivity table's write data). They are left to the repair after the
clock tree, which sets the tables' real clock arrival.

The longest tx_clk paths are given in the following table. All lie
within one stage of the pipeline.

==============================================  ===================  ======
Path                                            Stage                Slack
==============================================  ===================  ======
u_gain_q.g to u_complex_mult.xi_gq_lo           11, complex product  +47.4
beta to u_therm.product_hi                      thermal update       +47.5
u_trap.product_lo to u_trap.accum               trap accumulator     +48.5
s5_e18 to u_trap.group_peak                     group peak           +49.2
==============================================  ===================  ======

Placement added 382 cells to the 12,487 of synthesis, as given in the
following table, and 1,054 taps and end caps. Cells, taps and tables fill
60% of the core after placement.

==================================  =====
Added cells                         Count
==================================  =====
Buffers for slew, load and wires    201
Hold buffers                        34
Inverters                           20
Tie cells, tables' write masks      127
==================================  =====

3 Scan
======

All 1,882 flops were swapped for SDFHx1 to x3 after the floorplan. SE and
SI both hang on scan_en until the chains are stitched, and the func mode
holds scan_en at 0.

4 Not checked
=============

No clock tree was built and nothing was routed, so the slack holds for
ideal clocks only. The views were written from the placed block, so
their clock-to-output carries no tree. The output ports have no slew
limit in the constraints, and the slowest (``trap_state``) switches in
about 200 ps.
