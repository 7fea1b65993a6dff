.. ---------------------------------------------------------------------------
.. flat_timing.rst : first flat timing of bayamo_dpd across its branches
.. ---------------------------------------------------------------------------

=================================
bayamo_dpd flat timing, first run
=================================

bayamo_dpd places the hardened dpd_branch twice, as u_branch_main and
u_branch_peak. Sign-off times the top with the branch's Liberty views,
which leave out every path inside the branch and model its ports by
characterized arcs. ``make flat-timing`` times both levels' final layouts
as one netlist instead, in func, shift and capture at SS and FF
(``scripts/flat_timing.sh`` and ``scripts/flat_timing.tcl``). It reads the
layouts as they stand and never starts the layout flow. The first run met
setup and hold in every mode and corner.

1 Method
========

The inputs (each level's final DEF and netlist, the branch's LEF and its
SS and FF views) are copied to ``build/flat/in`` first, so that a layout
run in the meantime cannot mix two layouts. The steps are as follows:

* The parasitics of each level are extracted by openroad from its final
  DEF, with the platform's rules (``rcx_patterns.rules``) and the via
  resistances of its ``setRC.tcl``. ASAP7 has one rule set, so one SPEF a
  level serves both corners. The flow's ``route.spef`` is not reused,
  because it is older than the last repairs and the fill, and because the
  router's extraction gives the branch 10.5% more capacitance than
  openroad's. The branch SPEF written here is identical to sign-off's.
* Each mode and corner is timed in a session of its own in sta, since
  with both corners loaded the generated clocks' latencies mix them. Both
  final netlists are read, bayamo_dpd is linked with the branch as a
  module, and the top's SPEF is read once and the branch's twice, with
  ``-path u_branch_main`` and ``-path u_branch_peak``.
* The session stops if a driver with loads has no parasitics, or if any
  driver is annotated only in part. Open outputs (unused full-adder
  carries) and the unused input htrans[0] have no wire and are let
  through. A branch SPEF cut to three nets stopped the session with 701
  drivers annotated in part.
* The libraries are the corner's LVT and RVT cells and the memories'
  typical views, which the SDC derates by 10%. The session stops if the
  derate finds no memory cell.
* Each mode's top SDC is read with ``::clock_tree_built`` set, so that the
  port budgets count from the clocks' mean arrival, and every clock is
  propagated.
* The same sessions time the top with the branch's views in place of its
  netlist, for comparison.

Every check is an item: setup and hold for each mode and corner, twelve in
all. An item fails on a negative slack, or when its session did not run.
The script prints ``N passed, M failed`` last and exits with 1 on any
failure.

The kit's clock gate (ICGx1) conditions its clock arcs on ENA and SE. With
the enable held by case analysis, OpenSTA then passes no rising edge
through the gate, and the generated clocks at the clock muxes lose their
source latency (tx_clk_occ: 0 ps in place of 56 to 65 ps at FF). The
sequential libraries are therefore read from run-time copies in
``build/flat/lib`` without that condition, as sign-off reads them.

The settings are given in the following table.

================  ================  ============================================
Variable          Default           Use
================  ================  ============================================
FLAT_JOBS         9                 Sessions at once
FLAT_THREADS      1                 Threads a session
PERIOD_SCALE      1.0               Factor on every clock period
FLAT_DIR          build/flat        Results
TOP_RESULTS       build/bayamo_dpd  Folder of the top's final layout
BRANCH_RESULTS    build/dpd_branch  Folder of the branch's final layout and views
================  ================  ============================================

2 Results
=========

The worst slack, TNS and failing endpoints of each mode and corner are
given in the following table, in ps. Each includes every path group:
the clocks, the max-delay exceptions, recovery and clock gating.

=======  ======  =====  ===  =======  ====  ===  =======
Mode     Corner  Setup  TNS  Failing  Hold  TNS  Failing
=======  ======  =====  ===  =======  ====  ===  =======
func     SS      23.2   0    0        34.7  0    0
func     FF      294.7  0    0        11.9  0    0
shift    SS      440.2  0    0        34.7  0    0
shift    FF      648.6  0    0        11.9  0    0
capture  SS      23.2   0    0        34.7  0    0
capture  FF      315.9  0    0        11.9  0    0
=======  ======  =====  ===  =======  ====  ===  =======

The worst slack of each clock in func is given in the following table,
setup at SS and hold at FF. The port clocks clock only the clock
controllers' own registers. Shift and capture give the same figures on
their own clocks (scan_clk_tx, scan_clk_orx and scan_clk_hclk in shift),
and ``build/flat/report.txt`` holds all of them.

============  =====  ====
Clock         Setup  Hold
============  =====  ====
tx_clk        767.3  18.7
orx_clk       1642   16.9
hclk          2315   18.7
tx_clk_occ    23.2   11.9
orx_clk_occ   117.6  13.9
hclk_root     173.3  15.8
path delay    68.3
============  =====  ====

3 Worst paths
=============

In func and capture the ten worst setup paths at SS lie inside the
branches, five in each copy, with the same path twice. The worst runs from
``s10_x[26]`` to ``u_complex_mult.xq_gi_hi[16]`` at 23.2 ps. In shift the
ten worst setup paths are in the top: seven among the tx_clk controller's
own registers, led by ``u_occ_tx.window`` to the clock gate's enable
(440.2 ps), and three from tx_rst_n to the reset synchronizers (761 ps).
The ten worst hold paths at FF lie inside the branches in every mode. The
worst runs from ``u_trap.rate[14]`` to the scan input of ``alpha_e[13]``
at 11.9 ps in both copies. No path among the ten worst of any mode
crosses a branch port.

The worst paths through a branch port (clock ports aside) are given in
the following table, flat and with the views.

=======  ======  =====  =====  =====  =============================================
Mode     Corner  Check  Flat   Views  Path (flat)
=======  ======  =====  =====  =====  =============================================
func     SS      setup  181.0  175.6  u_branch_peak flop to scan_out[5]
func     SS      hold   139.4  140.7  u_branch_main/u_therm.accum[21] to u_tx_capture
capture  SS      setup  303.5  309.2  u_branch_peak/out_data[15] to m_axis_peak_tdata[15]
func     FF      hold   61.1   61.2   u_shadow_tx.q[172] to u_branch_peak/eth[15]
=======  ======  =====  =====  =====  =============================================

The views are within 6 ps of flat timing at the ports, on either side.
On the peaking output at capture SS they are 5.7 ps optimistic, on the
same path.

4 Against the views and the branch alone
========================================

Flat timing and the views differ only where the views cannot see. The
worst slack of the top with the views, against flat timing, is given in
the following table.

=======  ======  ==========  ===========  =========  ==========
Mode     Corner  Setup flat  Setup views  Hold flat  Hold views
=======  ======  ==========  ===========  =========  ==========
func     SS      23.2        59.9         34.7       34.7
func     FF      294.7       294.7        11.9       13.9
capture  SS      23.2        105.0        34.7       34.7
capture  FF      315.9       315.6        11.9       13.9
=======  ======  ==========  ===========  =========  ==========

The setup that the views leave out (36.7 ps in func, 81.8 ps in capture)
and the 2 ps of hold at FF are the branch's internal paths. Shift setup is
equal, and its hold at FF differs by the same 2 ps. The views run itself
came within 0.4 ps of sign-off's timing of the same top layout (func SS
59.5, capture FF 315.4, every other setup and hold figure equal), so the
sessions read libraries, constraints and parasitics as sign-off does.
Both differences are paths from input ports (scan_in[12] and
s_axis_tx_tvalid), whose input delay takes its reference register from
the mean clock arrival, and sign-off leaves the macros' clock pins out of
that mean.

The branch alone at sign-off had the same worst setup (23.2 ps at func
SS) and hold (11.9 ps at func FF) on the same paths as flat timing, so
hold inside the branch came out no worse flat here. The branch's own worst
shift hold, 9.9 ps from tw_sens[63], is a port path under the branch's
port budget, which the top replaces by its engine's registers.

The func path-delay group (scan_in[12] to orx_clk_occ under the 904.22 ps
bound) is 68.3 ps flat and 59.9 ps with the views. Flat, the mean
arrival of tx_clk_occ counts the branches' 3,764 flops too, which moves
the reference register of the scan ports' input delay 8.4 ps earlier.

5 A bad input
=============

With every period cut by 30% (``make flat-timing-fault``, which sets
PERIOD_SCALE to 0.7), the run failed as it must. The failing items are
given in the following table.

=======  ======  =====  ==========  =======
Mode     Corner  Check  Worst, ps   Failing
=======  ======  =====  ==========  =======
func     SS      setup  -576.7      2488
func     FF      setup  -455.3      2
capture  SS      setup  -425.0      2460
=======  ======  =====  ==========  =======

The worst is hwdata[1] to hresp, whose two 1000 ps budgets exceed the
1750 ps left of hclk. The other nine items passed, and the target printed
``9 passed, 3 failed``.

6 Run time
==========

On an otherwise idle machine the whole run took 211 s. Extraction took
6 s for the branch and 14 s for the top. A flat session took 162 to 198 s
and 1.1 GB, and a views session 77 to 94 s and 0.64 GB, each on one
thread. Most of a session is the SDC's port-budget helper, which measures
the mean clock arrival four times a mode and retimes the whole design
each time. Four threads a session gained under 10%. Beside the layout
runs, at a load of 17 to 30, the same run took 275 to 465 s.

7 Open points
=============

The following is not covered or is known to be weak:

* TT is not timed, nor are minimum pulse width, minimum period, slew,
  capacitance and fanout, which sign-off judges on the top.
* The flat run reads each level's final netlist and DEF as given. It does
  not prove that the top was built on the branch layout it reads, and only
  notes a branch routed after the top.
* One extraction serves both corners, as the platform's rules allow, and
  coupling is grounded as openroad's extraction does. There is no
  crosstalk analysis.
* The memories have a typical view only, timed at both corners with the
  SDC's derate.
* The filler and tap cells have no Liberty and are linked as black boxes.
* In sta the SDC's helper counts the memories' clock pins, and with the
  views the branches' clock pins, among the registers of a clock's mean
  arrival. Sign-off leaves them out, which moved two scan_in paths by
  0.2 and 0.4 ps. Flat, the branches' flops join that mean by
  definition, and the scan_in path moved by 8.4 ps (section 4).
* The edge comparison takes the worst path through any branch port on
  each side, not the same path flat and with the views.
