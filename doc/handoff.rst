.. ---------------------------------------------------------------------------
.. handoff.rst : hand-off views of bayamo_dpd for chip integration
.. ---------------------------------------------------------------------------

==========================
Bayamo-DPD hand-off views
==========================

The top ``bayamo_dpd`` places the hardened partition ``dpd_branch`` twice,
as ``u_branch_main`` and ``u_branch_peak``. It is timed in three modes
(func, shift and capture) at the SS, TT and FF corners. The SoC takes the
top as a hard block, and for a flat analysis it also needs the parasitics
and constraints of each level. ``make handoff-views`` writes these views
from the build folders of both levels (``HANDOFF_TOP`` and
``HANDOFF_BRANCH``) into ``HANDOFF``, and ``make handoff-check`` checks
them against the sign-off run of the same layout (``HANDOFF_SIGNOFF``).
Both targets are defined in ``handoff.mk``. They read the build folders
and never start the layout flow, so a new layout is taken up by running
them again. The views and figures below are those of the layout of runs
TF5 (top) and F6 (branch), both made from commit 9dc7458. Both runs
ended on SIGNOFF PASS.

1 Contents
==========

The hand-off folder holds the files given in the following table.

===============================  ==================================================
File                             Contents
===============================  ==================================================
bayamo_dpd.gds                   Top layout with both branches merged
bayamo_dpd.lef                   Abstract of the top
bayamo_dpd_{SS,TT,FF}.lib        Timing model of the top, func mode
bayamo_dpd.v                     Routed scan netlist of the top
dpd_branch.v                     Routed scan netlist of the branch
dpd_branch_{SS,TT,FF}.lib        Timing model of the branch, as sign-off uses it
spef/bayamo_dpd_{corner}.spef    Parasitics of the top, branches as cells
spef/dpd_branch_{corner}.spef    Parasitics of one branch
constraints/\*.sdc               One SDC for each mode and corner, port budgets
                                 resolved (``bayamo_dpd_func_SS.sdc`` and so on)
bayamo_dpd_chains.txt            Scan chains of the top
dpd_branch_chains.txt            Scan chains of the branch
===============================  ==================================================

The ``work`` and ``check`` subfolders hold the session inputs, logs and
reports and are not part of the hand-off.

2 Parasitics
============

Each level's SPEF is extracted by OpenROAD's ``extract_parasitics`` from
its final DEF, with the platform's rules (``rcx_patterns.rules``) and the
via resistances of the platform's ``setRC.tcl``. This is the extraction
step of the flat timing (``scripts/flat_timing.tcl``), and it is the one
that sign-off runs. Coupling below 0.1 fF is grounded. ASAP7 has a single
rule set, so the SS, TT and FF files of a level hold one extraction. For
the layout of runs TF5 and F6, every file is identical to sign-off's
parasitics of the same level and corner apart from the ``*DATE`` line,
which ``make handoff-check`` verifies. The layout tool's own extraction
after routing is not used, because it gives the branch 10.5% more
capacitance.

For a flat analysis the top's SPEF is read once and the branch's SPEF
twice, with ``read_spef -path u_branch_main`` and ``-path u_branch_peak``.
Both netlists are read, and ``bayamo_dpd`` is linked with ``dpd_branch``
as a module.

3 Constraints
=============

3.1 Resolved SDC
----------------

The committed SDC of each mode (``constraints/bayamo_dpd``) takes the
reference register of each port budget from ``at_mean_arrival``, a
procedure of the sign-off installation that the SoC does not have. The
hand-off SDC is therefore written by ``scripts/handoff_sdc.tcl``, one
OpenROAD session for each mode and corner. The session reads the layout,
the corner's libraries and the SPEF as sign-off does, reads the committed
SDC with the tree built and every clock propagated, and writes the
constraints with ``write_sdc``. Every ``-reference_pin`` is then replaced
by a number. An input delay grows, and an output delay shrinks, by the
clock network latency from the clock's source to the reference register
(late arrival for ``-max``, early for ``-min``). The timer adds the source
latency of a generated clock to a port delay by itself, so that part is
left out. The first line of each file names the script.

The resolved files hold numbers of this layout. A new layout gives new
numbers, and ``make handoff-views`` writes them again. Because a
reference register's latency differs by corner, each corner has its own
file.

The following settings must be applied by the reader as well, because
sign-off applies them and they are not part of the SDC:

* Recovery and removal checks and clock gating checks are enabled
  (``sta_recovery_removal_checks_enabled`` and
  ``sta_gated_clock_checks_enabled``).
* The sequential libraries are read without the ``when`` condition of the
  clock gate ICGx1's clock arcs. With the enable held by case analysis the
  timer otherwise passes no edge through the gate, and the generated
  clocks behind it lose their source latency.
* ``dpd_branch`` is timed by its Liberty model, as in sign-off of the top.
  A flat analysis reads the branch netlist and SPEF instead (section 2)
  and finds the branch's own paths too.

3.2 Comparison with sign-off
----------------------------

``scripts/handoff_timing.tcl`` reads each resolved SDC in a fresh sta
session with the hand-off netlist, SPEF and libraries, without the
sign-off procedures. ``scripts/handoff_compare.py`` compares its worst
setup and hold slack with the figures of the sign-off runs TF5 (top) and
F6 (branch), made from commit 9dc7458. A check fails when a difference
exceeds 2 ps (``HANDOFF_BOUND``), when the sign-off run is of another
layout, when a constraint matches no object, when a loaded net lacks
parasitics, or when ``check_setup`` reports anything beyond the inputs
described below. The script exits with 1 on a failure. The results are
given in the following table, in ps.

=======  ======  ==============  ==============  =============  =============  ==========
Mode     Corner  Setup sign-off  Setup resolved  Hold sign-off  Hold resolved  Difference
=======  ======  ==============  ==============  =============  =============  ==========
func     SS      82.318          82.318          34.996         34.996         0.000
func     TT      220.511         220.512         22.615         22.615         0.001
func     FF      286.150         286.150         11.686         11.686         0.000
shift    SS      374.135         374.135         34.996         34.996         0.000
shift    TT      527.680         527.680         22.615         22.615         0.000
shift    FF      614.966         614.966         11.686         11.686         0.000
capture  SS      82.318          82.318          34.996         34.996         0.000
capture  TT      220.511         220.512         22.615         22.615         0.001
capture  FF      286.394         286.395         11.686         11.686         0.001
=======  ======  ==============  ==============  =============  =============  ==========

All 61 checks of the comparison passed, and the largest difference is
0.001 ps. No constraint matched nothing, every loaded net was annotated,
and ``check_setup`` found no unconstrained endpoint, unclocked register,
loop or generated clock fault in any session. It reports inputs without
an input delay: ``hresetn``, ``orx_rst_n``, ``tx_rst_n`` and
``test_occ_en[0:1]`` in every mode, which the SDC bounds by
``set_max_delay -ignore_clock_latency`` and cuts for hold, and
``scan_clk`` in func, where it carries no clock. These are the committed
constraints as sign-off reads them, so ``check_setup`` is not entirely
clean. The comparison accepts exactly these inputs: a missing input delay
on any other port fails it.

3.3 A bad input
---------------

``make handoff-check-fault`` copies the resolved SDC of func at SS with
the ``-max`` input delay of ``s_axis_tx_tvalid`` made 100 ps later, and
times it in the same way. The target passes only if the comparison
fails. On the layout of run TF5 it failed as it must, on the sample
input's path to ``u_tx_front.x1[2]``::

  FAIL func_SS setup: -4.160 ps against sign-off's 82.318 ps (bound 2.0 ps)
  handoff-check-fault: the changed port delay fails, as it must

4 Liberty models against flat timing
====================================

The timing models ``bayamo_dpd_{SS,FF}.lib`` are written by the layout
tool in func mode. They leave out the exceptions that name ``-through``
or ``-to`` points. ``scripts/handoff_arcs.tcl`` measures every budgeted
port twice, in sta at SS and FF. The flat session reads both netlists and
SPEFs and the resolved func SDC. The model session reads the model as a
cell in a shell with the top's ports, with the port clocks, uncertainty,
driving cells, loads and port constants of the same SDC. Every budgeted
port gets a delay of 0 against the port clock behind its budget (for
example ``tx_clk`` for a budget on ``tx_clk_occ``), and paths from inputs
to outputs are cut. An input's slack then reflects its setup and hold
arcs, and an output's its clock-to-output arcs. The model's clocks are
propagated. With ideal clocks the timer takes the model's clock tree
path off every check, as if a tree outside had been balanced to it. On
the layout of run TF4 the model then read about 220 ps pessimistic for
setup at SS.

``scripts/handoff_arcs.py`` lists the difference, flat slack less model
slack, so that a positive value marks the model as pessimistic. The
summary for the layout of run TF5 is given in the following table, in
ps. The asynchronous inputs (section 3.2) have no budget and are not
compared, and ``htrans[0]`` drives nothing.

=========  ======  ===================  ==================  ===============
Ports      Corner  Check                Flat less model     Mean
=========  ======  ===================  ==================  ===============
169 in     SS      setup                -4.9 to +4.8        +1.2
169 in     SS      hold                 -6.2 to +0.6        -3.4
169 in     FF      setup                -3.1 to +1.9        +0.2
169 in     FF      hold                 -2.0 to +1.6        -0.9
117 out    SS      setup                -42.0 to -15.6      -25.6
117 out    SS      hold                 -41.3 to -15.9      -24.0
117 out    FF      setup                -21.1 to -7.8       -13.0
117 out    FF      hold                 -20.1 to -8.0       -12.8
=========  ======  ===================  ==================  ===============

The largest differences are given in the following table, in ps.

===================  ========  ======  =====  ======  ======  ===============
Port                 Clock     Corner  Check  Flat    Model   Flat less model
===================  ========  ======  =====  ======  ======  ===============
hrdata[19]           hclk      SS      setup  1466.2  1508.2  -42.0
scan_out[3]          tx_clk    SS      hold   572.5   613.7   -41.3
hrdata[21]           hclk      SS      setup  1465.8  1506.7  -40.9
scan_out[7]          orx_clk   SS      hold   576.2   613.7   -37.6
hrdata[19]           hclk      FF      setup  1951.3  1972.4  -21.1
scan_out[3]          tx_clk    FF      hold   290.4   310.5   -20.1
s_axis_tx_tdata[14]  tx_clk    SS      hold   -201.7  -195.5  -6.2
scan_in[1]           tx_clk    SS      setup  943.8   948.7   -4.9
hwdata[6]            hclk      SS      setup  2339.2  2334.4  +4.8
===================  ========  ======  =====  ======  ======  ===============

At the inputs the model follows flat timing within 6.2 ps on either side.
It is pessimistic by up to 4.8 ps on the setup of ``hwdata`` and
``haddr`` at SS, and optimistic by up to 6.2 ps on the hold of the sample
and observation inputs at SS. At the outputs the model is optimistic on
both checks, by up to 42.0 ps for setup and 41.3 ps for hold at SS, and
about half that at FF. Its clock-to-output arcs carry no on-chip
variation. In a one-off run of the same model session on the layout of
run TF4, with the SDC's 5% cell and net derate applied to the model, the
outputs came within -10.0 to +23.9 ps of flat timing at SS and -4.9 to
+11.0 ps at FF, now mostly pessimistic for setup. That run was not
repeated on the layout of run TF5. The SoC must therefore derate the
model's arcs as it derates its own cells. The share of the differences
that the left-out exceptions cause was not separated out.

5 LEF abstract
==============

``scripts/handoff_lef.py`` checks the abstract against the GDS, the
netlist and the sign-off configuration's feed points. On the layout of
run TF5 all 27 of its checks passed. The abstract and the pins are the
same as in run TF4. The findings are given in the following table.

=====================  ==============================================================
Item                   Finding
=====================  ==============================================================
Outline                187.11 x 103.95 um, the GDS outline
Signal pins            298, equal to the netlist's ports and directions. 59 on M4,
                       197 on M5 and 42 on M6, each on a GDS pin shape with its label
Supply pins            VDD (69 shapes) and VSS (70 shapes) on M7 only, each on a GDS
                       M7 pin shape, and no other M7 pin shape in the GDS
Blockages              M1 to M7 wholly obstructed; no GDS metal outside the
                       obstruction and pins
Above M7               No GDS shape on V7, M8, V8, M9 or V9
Edge straps            One 0.032 um strap of each net at x = 186.5 um, clipped by the
                       die edge. They are pins but carry no feed point
=====================  ==============================================================

The M7 straps are 0.544 um wide, one of each net in every 2.7 um, and
cover 7,715 um2, which is 39.7% of the die (19,450 um2). The remaining
M7 metal covers 0.8% of the die. Because the abstract obstructs the whole of
M7, the SoC cannot route over the block on M7, and M8 and above are free.

The SoC feeds the block from M8 rows at a 20 um pitch, at y = 10, 30, 50,
70 and 90 um, with a V7 cut wherever a row crosses a 0.544 um strap.
That gives 340 VDD and 345 VSS feed points. ``scripts/feed_points.py``
derives them from the DEF. Each lies on the abstract's pin of its net,
and together they equal the sources of the sign-off configuration
(``[power]``), against which sign-off run TF5 held the static drop to
1.57% on VDD and 1.45% on VSS.

6 Scan netlists
===============

Both routed netlists are scan-stitched. In runs TF5 and F6 the top has
16 chains and the branch 4. Each branch segment forms the end of one top chain. A top
chain runs from ``scan_in[k]`` through 33 or 34 top flops on tx_clk into
the branch's ``scan_in[j]``, and the branch's ``scan_out[j]`` drives the
top's ``scan_out[k]``. Branch segment 3 ends on orx_clk flops behind a
lockup latch, so top chains 6 and 7 run on tx_clk and orx_clk. Chains 8
to 15 hold top flops only. The stitching is given in the following
table.

===========  ===============  ===============
Top chains   Branch copy      Branch segments
===========  ===============  ===============
0, 1, 2, 6   u_branch_main    0, 1, 2, 3
3, 4, 5, 7   u_branch_peak    0, 1, 2, 3
===========  ===============  ===============

The chain files give every cell of every chain with its clock and
inversion. The branch's cells appear in the top's file under their
hierarchical names (``u_branch_main/...``), and each top chain's header
counts the lockup latches of its branch segment.

7 Open points
=============

The following is not covered by these checks:

* Crosstalk is not analysed, and coupling is grounded as the extraction
  gives it.
* The resolved SDC describes this layout. After a new layout both
  ``make handoff-views`` and a sign-off run of that layout are needed,
  and the comparison fails until the sign-off run matches.
* The Liberty comparison covers func mode, which the models were written
  in, at SS and FF. TT is not compared.
* The memories have a typical view only, timed at every corner with the
  SDC's 10% derate.
