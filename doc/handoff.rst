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
bayamo_dpd_{SS,TT,FF}.lib        Timing view of the top, func mode
bayamo_dpd.v                     Routed scan netlist of the top
dpd_branch.v                     Routed scan netlist of the branch
dpd_branch_{SS,TT,FF}.lib        Timing view of the branch, as sign-off uses it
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

For the speed grades the comparison also fails when either level's
sign-off run read another DEF, or the top's another branch abstract or
view, than the hand-off holds, when a session timed tx_clk or orx_clk at
another period than sign-off's, or when the flavours of the libraries
read differ from those of the netlist's cells (section 7.1). With these
items it counts 102. On release 1.2's layouts (runs TE2 and F8) all 102
passed, with the slack of release 1.2's hand-off, and the resolved SDC
files equal release 1.2's apart from the order of the memories' derate
lines.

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

From release 1.2 the top holds 46 spare flip-flops whose clock pins are
tied (Bayamo-DPD integration notes, section 5.3). ``check_setup`` reports
their CLK pins as unclocked registers and their D pins as unconstrained
endpoints in every session. The comparison accepts those two findings
only where every pin that they name belongs to a cell of the top's spare
list, which it reads beside the netlist; any other unclocked register or
unconstrained endpoint fails it. ``make handoff-unclocked-fault`` cuts the
clock pin of a chain flop in a copy of the netlist and fails as it must.

3.3 A bad input
---------------

``make handoff-check-fault`` copies the resolved SDC of func at SS with
the ``-max`` input delay of ``s_axis_tx_tvalid`` made 100 ps later, and
times it in the same way. The target passes only if the comparison
fails. On the layout of run TF5 it failed as it must, on the sample
input's path to ``u_tx_front.x1[2]``::

  FAIL func_SS setup: -4.160 ps against sign-off's 82.318 ps (bound 2.0 ps)
  handoff-check-fault: the changed port delay fails, as it must

4 Liberty views against flat timing
===================================

4.1 How the views are written
-----------------------------

Each level's views ``{level}_{SS,TT,FF}.lib`` are written by the layout
tool in func mode, one session a corner, by ``flow/common/views.tcl``
(``make views-branch`` and ``make views-top``). A session loads the
libraries of its own corner alone and stops if it is given more than
one, because with several corners loaded the writer takes the slow
delays into the fast view, which would hide hold misses at the top. The
top's views are the ones handed to the SoC, and the branch's are read by
the top's layout and sign-off. Every view carries the on-chip variation
of the constraints (5% on cells and nets, 10% on the memories), so it is
read without a derate of its own. The session does the following:

* It reads sign-off's extraction of the final DEF, which
  ``flow/common/views_spef.tcl`` writes in openroad with the platform's
  rules and via resistances (section 2).
* It leaves out the constraints' driving cells, which the writer would
  otherwise count into every arc.
* At the top, it lifts the top's derate from the branch's cell, because
  the branch's views carry the branch's own.
* After the writer, ``scripts/view_derate.py`` scales each output's
  clock-to-output and combinational arcs by the derated over the nominal
  arrival of the output's latest path, as the same session times it with
  the clock reconvergence credit turned off (section 4.5). The writer
  derates the check arcs itself.
* The guards of the following table are added. They cover what flat
  timing still found after the derates on the layouts of runs F6 and TF5
  and on the patched top of run TE1; release 1.4 raised them (section 8).

==========  ==================  ===============  ===================
Level       Late delay          Early delay      Setup and hold
==========  ==================  ===============  ===================
dpd_branch  none                1.5% less        1 ps more
bayamo_dpd  0.3% more           0.7% less        3 ps more
==========  ==================  ===============  ===================

Release 1.1 added a fixed 4.5 ps to the top's late arcs for hrdata[2] to
hrdata[11]. Release 1.2 removes it, because the cause of that residual
was found in the factors (section 4.5).

The measured factors are 1.05 late and 0.95 early at every branch output
and at the top's own outputs. Outputs that the branch drives, such as
``scan_out[0]`` to ``scan_out[7]`` and ``m_axis_*_tdata``, take about
1.02 and 0.978, because the branch's part of the arc carries its derate
already. Each session leaves its factors in ``{level}_{corner}.derates``
beside the view, and the view's first line names the script and the
guards.

4.2 Cause of the release 1.0 differences
----------------------------------------

The views of release 1.0 were optimistic at the outputs of both levels,
by up to 42.0 ps at the top and 27.6 ps at the branch at SS. The writer
puts the derates into the setup and hold arcs only, so each
clock-to-output and combinational arc was written at its nominal delay.
The views were also timed on the layout tool's own extraction, which
gives the branch 10.5% more capacitance than sign-off's, and which put
the branch's input arcs from 8.4 ps optimistic to 5.3 ps pessimistic.
With sign-off's extraction alone the branch's inputs came within 0.9 ps
of flat timing and its outputs stayed optimistic. With the derate scaling
as well, 136 of the branch's 138 early clock-to-output arcs were still
optimistic, by up to 3.0 ps (1.2%), the most at the state outputs that
feed the top's capture registers. There the view sees the top's net as a
load at its pin, and the arrival at the top's first gate came 2.3 ps later
than flat. At the top the remaining differences were up to 1.7 ps
optimistic on the setup arcs, 0.75 ps on the late and about 0.6% on the
early clock-to-output arcs, and their source was not traced. The clock
port's driving cell was already left out, and the clock tree delay arcs
were not changed.

4.3 The check
-------------

``scripts/handoff_arcs.tcl`` times every boundary pin of each level at SS,
TT and FF, once flat with both netlists and SPEFs and once by the level's
view, and ``scripts/handoff_arcs.py`` compares the slack of each pin for
setup and hold. The difference is flat slack less the view's slack, so a
negative value marks the view as optimistic. The check fails if any pin
is optimistic by more than the 0.005 ps of the figures' rounding, if any
pin is more than 10 ps pessimistic (``ARCS_MARGIN``, 7 ps until the
top's late guard rose for run TE1), if a pin has a flat
path and no arc in the view, or if a session did not run. It is part of
``make handoff-check``.

At the top, every budgeted port gets a delay of 0 against its port clock,
as in release 1.0, and paths from inputs to outputs are cut after each
combinational arc has been read as the slack of its own path. The view
is read as a cell in a shell with the top's ports, with the port clocks,
uncertainty, driving cells, loads and port constants of the resolved func
SDC and no derate.

The branch is timed inside the top, with the top's resolved func SDC,
netlist, SPEF and clock trees, and the worst path through each of its 712
data pins (both copies) is read. By the view, the top's netlist sees each
branch as a cell, with the top's derate lifted from it. Inside the top
was chosen over the branch alone because the top is the only reader of
the branch's views, and its nets, slews, clock arrival and reconvergence
credit at the branch's pins are then exactly those that the views are
read under.

4.4 Results
-----------

The worst differences of the layout of runs TF5 and F6 are given in the
following table, in ps, flat slack less the view's, for the views of
release 1.0 and for those of this flow. Each cell gives the least and the
most over the pins.

==========  ======  ======================  ================  ============
Level       Corner  Arc                     Release 1.0       Now
==========  ======  ======================  ================  ============
bayamo_dpd  SS      setup                   -4.9 to +4.8      +0.3 to +1.8
bayamo_dpd  SS      hold                    -6.2 to +0.6      +1.8 to +3.0
bayamo_dpd  SS      late clock to output    -42.0 to -15.6    +0.2 to +3.4
bayamo_dpd  SS      early clock to output   -41.3 to -15.9    +0.6 to +6.6
bayamo_dpd  SS      combinational, late     -10.9 to -10.4    +1.1 to +1.2
bayamo_dpd  SS      combinational, early    -12.1 to -11.0    +1.2 to +1.4
bayamo_dpd  TT      setup                   -3.5 to +2.9      +0.9 to +2.0
bayamo_dpd  TT      hold                    -3.4 to +1.3      +2.6 to +3.6
bayamo_dpd  TT      late clock to output    -28.2 to -10.5    +0.5 to +2.9
bayamo_dpd  TT      early clock to output   -27.6 to -10.6    +0.3 to +4.6
bayamo_dpd  TT      combinational, late     -7.4 to -7.0      +0.7 to +0.7
bayamo_dpd  TT      combinational, early    -8.0 to -7.5      +0.8 to +0.8
bayamo_dpd  FF      setup                   -3.1 to +1.9      +1.0 to +2.2
bayamo_dpd  FF      hold                    -2.0 to +1.6      +2.9 to +3.8
bayamo_dpd  FF      late clock to output    -21.1 to -7.8     +0.6 to +3.0
bayamo_dpd  FF      early clock to output   -20.1 to -8.0     +0.1 to +3.2
bayamo_dpd  FF      combinational, late     -5.4 to -5.1      +0.5 to +0.5
bayamo_dpd  FF      combinational, early    -5.9 to -5.5      +0.6 to +0.6
dpd_branch  SS      setup                   -8.4 to +5.3      +0.1 to +1.2
dpd_branch  SS      hold                    -3.7 to +6.6      +0.8 to +2.1
dpd_branch  SS      late clock to output    -18.4 to -4.3     +0.3 to +4.7
dpd_branch  SS      early clock to output   -27.6 to -12.5    +0.7 to +5.0
dpd_branch  TT      setup                   -5.6 to +3.6      +0.4 to +1.2
dpd_branch  TT      hold                    -2.5 to +4.7      +0.9 to +1.9
dpd_branch  TT      late clock to output    -13.1 to -3.9     +0.3 to +2.9
dpd_branch  TT      early clock to output   -19.6 to -8.6     +0.7 to +3.5
dpd_branch  FF      setup                   -3.4 to +2.4      +0.6 to +1.1
dpd_branch  FF      hold                    -1.6 to +3.3      +0.9 to +1.6
dpd_branch  FF      late clock to output    -10.1 to -3.4     +0.1 to +1.8
dpd_branch  FF      early clock to output   -14.4 to -6.3     +0.8 to +2.6
==========  ======  ======================  ================  ============

The figures come from ``make -j4 handoff-check`` with the scripts of
commit 93f4354 on the build of release 1.0, with the layout unchanged.
The views were rewritten by the commands of the Makefile's views rule run
by hand at each level, because make would have rebuilt the top's layout
once the branch's views changed, and that layout is frozen. The comparison passed all 36 of
its checks, and the resolved-constraint and LEF checks passed 61 and 27,
as in release 1.0. The top's ``htrans[0]`` drives nothing and is the one
top input without a path, and the branch's ``scan_en`` and ``test_mode``,
held by case analysis, have none in either copy.

On the patched top of run TE1 (release 1.1) with the top's late guard
of 0.3% and 4.5 ps, the same check passed 36 of 36 (run of ``make -j4
handoff`` on that layout). The top's late arcs lie +0.5 to +7.9 ps at SS,
+3.5 to +7.5 at TT and +5.0 to +7.5 at FF, and its late combinational
arcs +5.0 to +5.8; every other figure of the table is as above, the
branch's among them. The margin is 10 ps.

Release 1.2 measures the factors without the reconvergence credit and
drops the fixed 4.5 ps (section 4.5). ``make -j4 THREADS=1 handoff`` at
commit 533fc21 on 2026-12-23, on copies of the layouts of runs F7 and
TE1, passed 61, 36 and 27 items in 780 s. Make rewrote both levels' views
and ran the top's patch, repairs and finish stages again, because the
patch stage takes the branch's views stamp. The rebuilt top has the same
DEF, GDS and netlist as run TE1, and the branch's views came out byte for
byte as before. The top's late arcs moved as given in the following
table, in ps, flat slack less the view's. The middle column is the
release 1.1 flow with the 4.5 ps set to 0, written and checked by hand
with the same scripts and flat sessions. Every other figure, the
branch's among them, is that of run TE1.

======  ======================  ===============  ===============  ===============
Corner  Arc                     Release 1.1      Without 4.5 ps   Release 1.2
======  ======================  ===============  ===============  ===============
SS      late clock to output    +0.46 to +7.86   -4.04 to +3.36   +0.22 to +3.36
SS      combinational, late     +5.64 to +5.75   +1.14 to +1.25   +1.14 to +1.25
TT      late clock to output    +3.47 to +7.49   -1.03 to +2.99   +0.51 to +2.99
TT      combinational, late     +5.16 to +5.36   +0.66 to +0.86   +0.66 to +0.86
FF      late clock to output    +5.13 to +7.51   +0.63 to +3.01   +0.63 to +3.01
FF      combinational, late     +5.01 to +5.03   +0.51 to +0.53   +0.51 to +0.53
======  ======================  ===============  ===============  ===============

No arc is optimistic. Over both levels the arcs now lie 0.10 to 6.60 ps
above flat timing, against 0.10 to 7.86 ps in release 1.1. hrdata[2] to
hrdata[11] now lie +2.46 to +3.24 ps at SS, and the top's least
pessimistic late arc is ``scan_out[15]`` (+0.22 ps at SS).

The largest pessimism is on ``scan_out[7]`` of the top at SS for hold
(6.6 ps), where the branch's early guard and the top's both apply, and on
the branch's ``therm_state[4]`` and ``scan_out[3]`` (4.7 and 5.0 ps). The
least is on the top's setup arcs of the sample inputs (0.3 ps at SS) and
on the branch's ``scan_in[0]`` (0.1 ps).

4.5 Reconvergence credit in the derate factors
----------------------------------------------

The factor of an output is the derated over the nominal arrival of its
worst path, and the timer ranks paths by slack. The committed output
budgets count from a reference register's clock pin, so the capture
clock of an output path runs down the top's own tree. The timer then
credits the part of the tree that the launch and capture clocks share.
The credit exists only in the derated pass, because only there do the
early and late clock paths differ, and it depends on the launch flop. In
the release 1.1 flow the worst-slack path to hrdata[2] to hrdata[11] came
from another flop in each pass. For hrdata[10] at SS, in the views session
of the top, the paths from two flops of the read address decode gave the
figures of the following table, in ps.

=======  ====================  =======  ======  ======
Pass     Launch flop           Arrival  Credit  Slack
=======  ====================  =======  ======  ======
derated  u_regs.dp_word[9]     896.54   20.82   686.37
derated  u_regs.dp_word[4]     902.94   27.31   686.46
nominal  u_regs.dp_word[4]     859.94   0       721.63
nominal  u_regs.dp_word[9]     853.85   0       724.31
=======  ====================  =======  ======  ======

u_regs.dp_word[4] shares the leaf buffer of the reference register and
gets the larger credit, so the derated pass ranked u_regs.dp_word[9]
first. The factor came out 896.54 over 859.94, 1.0426, where every cell
and net carries 1.05, and the arc was 6.4 ps short before the guards.
The flat check times the ports against the port clock at a budget of 0,
with no such credit, and takes u_regs.dp_word[4]. The ten ports read
1.043 to 1.045 at SS and 1.045 to 1.046 at TT. At FF both passes took the
same flop and the factors were 1.05.

The rest of the path was compared with flat timing stage by stage. From
the flop's clock pin to the port, the cell and wire delays, slews and the
10 fF load agree to 0.03 ps (738.54 ps in the views session and 738.57 ps
flat, both derated). The clock paths differ only by the driving cell of
hclk and the slew that it carries down the tree, 27.7 ps in all at the
flop. The view leaves the driver out and the check's shell adds it back,
so that part is looked up in the arc's table by the clock pin's
transition. Without the 0.3% guard the ten ports still come out up to
0.3 ps short, like other late arcs of the top that launch from hclk
(section 8).

``flow/common/views.tcl`` now turns the credit off while it measures
the arrivals, so both passes rank paths by arrival alone. Every one of
the ten ports then reads 1.05, and the branch's factors do not change.
The session keeps its one corner, and the hand-off sessions each read
one corner's libraries, so no session that writes or checks a view has
two corners loaded. The check of section 4.3 also fails a fast view
with the slow delays: the top's SS view read as its FF view, by hand
with the check's scripts and flat sessions, failed 6 of the 7 items at
FF, with early clock-to-output arcs up to 266.9 ps optimistic and late
ones up to 506.3 ps pessimistic.

4.6 The branch's views in the top's sign-off
--------------------------------------------

The top's constraints apply their 5% cell derate to every cell, the
branch's included, and sign-off's constraint check asks for it on every
instance unless a reason is listed. The top's
sign-off therefore reads the branch's delay arcs with the derate counted
twice. Read that way, at SS, the branch's outputs come 12.7 to 21.2 ps
pessimistic against flat timing, and 7.1 to 11.2 ps at FF, while the
inputs keep the figures of section 4.4. The views of release 1.0, read
the same way, were between 11.0 ps optimistic and 14.3 ps pessimistic at
the outputs and up to 8.4 ps optimistic at the inputs. A sign-off run of
the timing group on the layout of run TF5 with the branch's new views
(``build/so_views``) gave the same worst setup and hold slack as run TF5
in every mode and corner, because no path through the branch's boundary
is the worst one. The worst slack through the branch's pins in func, read
by a one-off copy of the check's session with the top's derate left on
the branch's cell, moved as given in the following table, in ps.

=======  ======  ===========  =================  =============
Corner   Check   Flat timing  Release 1.0 views  New views
=======  ======  ===========  =================  =============
SS       setup   231.0        229.9              209.8
SS       hold    126.5        128.0              113.7
FF       setup   423.2        422.8              412.3
FF       hold    57.6         58.0               50.5
=======  ======  ===========  =================  =============

4.7 A bad input
---------------

``make handoff-arcs-fault`` copies the top's SS view with the late
clock-to-output arcs of ``hrdata[19]`` 10% faster, times it as the check
does against the check's flat session, and passes only if the comparison
fails. With the views of release 1.2 (commit 533fc21, 2026-12-23) it
failed as it must, on the one optimistic arc::

  FAIL bayamo_dpd SS late clock to output: 117 pins, -91.72 to +3.36 ps (1 optimistic, 0 over 10.0 ps)
    hrdata[19]                         1462.86   1554.58     -91.72
  handoff-arcs-fault: the optimistic arc fails, as it must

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

7 The 1228.8 MHz grade
======================

7.1 Contents
------------

The 1228.8 MHz grade (tx_clk 813.80 ps, orx_clk 1627.60 ps) is the same
design laid out again in the levels ``bayamo_dpd_1229`` and
``dpd_branch_1229`` (Bayamo-DPD integration notes, section 10). Its
hand-off is written by the same rules of ``handoff.mk`` into
``build/handoff_1229``, with the files of section 1 under the same names,
since the modules keep theirs. ``make handoff`` writes it after the base
grade's, and ``make handoff-1229`` writes it alone. The differences from
the base grade's hand-off are given in the following table.

=======================  ==============================  ==================================
Item                     Base grade                      1228.8 MHz grade
=======================  ==============================  ==================================
Folder (``HANDOFF``)     build/handoff                   build/handoff_1229
Levels read              build/bayamo_dpd,               build/bayamo_dpd_1229,
                         build/dpd_branch                build/dpd_branch_1229
Sign-off runs compared   build/signoff/bayamo_dpd,       build/signoff/bayamo_dpd_1229,
                         build/signoff/dpd_branch        build/signoff/dpd_branch_1229
Feed points from         signoff/bayamo_dpd.toml         signoff/bayamo_dpd_1229.toml
Sessions' speed grade    GRADE=base                      GRADE=1229
Libraries read           LVT, RVT                        LVT, RVT, SLVT
Spare lists              doc/spares                      the levels' spares.txt
Pins compared with       none                            the base grade's abstracts
=======================  ==============================  ==================================

Every session that reads the committed constraints is given the grade,
so each resolved SDC of the grade creates tx_clk with a period of
813.800 ps and orx_clk with 1627.600 ps, and sets their setup
uncertainty to 24.420 and 48.830 ps. The timing check also compares the
periods that each reading session timed with sign-off's, and counts the
cells of the netlist by the threshold flavour of the library cell that
they link to. The timer links a cell of a library that was not read as
an empty black box without an error, so a session that lacked the SLVT
libraries would time the grade's 3,061 SLVT cells at the top as nothing.
The check fails unless the flavours linked are exactly those read and
only physical cells (fillers and tap cells) are left as black boxes, and
the arcs sessions stop on any other cell of no library read.

7.2 Results
-----------

The hand-off of the grade's released layouts, runs QF2 and QT3 of commit
d878f34 (final DEF SHA-256 f820dc16... at the top and d5004973... in
``dpd_branch``), was written and checked by ``make -j4 handoff`` in the
project's own build. The checks ended as given in the following table.

=============================  ========  ======  ==============================
Check                          Items     Failed  Result
=============================  ========  ======  ==============================
Resolved SDC against sign-off  102       0       equal to 0.001 ps
Liberty views against flat     36        0       0.31 to 9.08 ps pessimistic
LEF abstract against GDS       27        0       as section 5
Pins against the base grade    18        0       section 7.3
=============================  ========  ======  ==============================

The worst slack of sign-off (run QT3) and of the resolved SDC in a fresh
session is given in the following table, in ps; the two are equal in
every mode and corner, and the SPEF of both levels equals sign-off's
apart from the date.

=======  ======  ==============  ==============  =============  =============
Mode     Corner  Setup sign-off  Setup resolved  Hold sign-off  Hold resolved
=======  ======  ==============  ==============  =============  =============
func     SS      95.052          95.052          30.267         30.267
func     TT      221.948         221.948         18.422         18.422
func     FF      255.200         255.200         12.098         12.098
shift    SS      321.302         321.302         30.267         30.267
shift    TT      464.797         464.797         18.422         18.422
shift    FF      547.048         547.048         12.098         12.098
capture  SS      95.052          95.052          30.267         30.267
capture  TT      221.948         221.948         18.422         18.422
capture  FF      255.200         255.200         12.098         12.098
=======  ======  ==============  ==============  =============  =============

``check_setup`` reports the same inputs without an input delay as in the
base grade, and the 46 clusters' spare flip-flops of the grade's top as
unclocked registers, all of them on the spare list.

On the grade's earlier layouts (commit 37a382f), the views, written with
the guards of section 4.1 that were set on the base grade's layouts,
failed 11 of the 36 items, up to 1.18 ps optimistic: the top's setup
arcs by up to 0.92 ps (TT, on ``scan_in`` and ``s_axis_tx_tdata``), its
early clock-to-output arcs by up to 1.18 ps (FF, on
``m_axis_main_tdata``, which the branch drives through the top) and two
late ones by 0.35 ps (SS), and the branch's setup arcs by up to 0.23 ps
(SS). The grade now sets its own guards (``flow(view_guard)`` in the
grade's settings): in the branch a check guard of 1.5 ps and 0.2% on the
late arcs, at the top a check guard of 4.0 ps, 0.5% on the late arcs
and 1.25% off the early ones. An early share of 1.5% put one SS arc of
the top 10.33 ps above flat timing, past the 10 ps margin. With the
grade's guards every row lies at or above flat timing, as given in the
following table, in ps (flat slack less the view's, least and most over
the row's pins).

==========  ======  ======================  ====  ======  ======
Level       Corner  Arc                     Pins  Least   Most
==========  ======  ======================  ====  ======  ======
bayamo_dpd  SS      setup                   169   +0.77   +2.71
bayamo_dpd  SS      early clock to output   117   +2.04   +9.08
bayamo_dpd  TT      setup                   169   +0.94   +2.86
bayamo_dpd  FF      early clock to output   117   +0.67   +4.46
bayamo_dpd  FF      late clock to output    117   +1.28   +5.27
dpd_branch  SS      setup                   570   +0.46   +1.81
dpd_branch  FF      late clock to output    138   +0.31   +2.00
==========  ======  ======================  ====  ======  ======

The other rows lie between these (``build/handoff_1229/check/arcs.rpt``).
The margin to the 10 ps bound is least on the top's early
clock-to-output arcs at SS (0.92 ps); a layout that moves them needs the
guards set again.

7.3 Pins against the base grade
-------------------------------

The grade takes the base grade's slot in the SoC, so
``scripts/handoff_pins.py`` compares the grade's LEF abstracts of both
levels with the base grade's, which it takes from the base grade's build
folders (``HANDOFF_BASE_TOP`` and ``HANDOFF_BASE_BRANCH``). It reads each
file's first macro and compares what is given in the following table.

=================  =========================================================
Compared           How
=================  =========================================================
Macro              name, CLASS, ORIGIN, SIZE, FOREIGN, SYMMETRY and SITE as
                   written
Pin names          the same set in both, supply pins included
Each pin           DIRECTION and USE, the set of layers, and every RECT and
                   POLYGON, in database units (1 nm), in any order
=================  =========================================================

Obstructions, antenna figures, pin properties other than those above,
the order of the pins, and the GDS behind the abstract are not compared.
Obstruction layers that differ are listed as a note. The GDS is checked
against each grade's own abstract by the check of section 5. On the
grade's layouts all 18 items passed. Both abstracts have the base
grade's size and all 300 and 360 pins with the same direction, use,
layers and shapes, 437 and 376 shapes in all. The one difference is
that the grade's obstructions also cover the SLVT implant layers
(``SLVTN`` and ``SLVTP``). The top's M7 metal other than the straps
covers 1.23% of the die, against 0.90% in the base grade.

``make handoff-pins-fault`` moves ``s_axis_tx_tvalid`` on M6 up the
west edge by two tracks (0.128 um) in a copy of the grade's top abstract
and passes only if the comparison fails on that pin.

7.4 Bad inputs
--------------

``make handoff-faults-1229`` runs the fault targets of sections 3.3, 3.2,
4.7 and 7.3 on the grade's hand-off, with two more for the checks of
section 7.1. ``handoff-reader-fault`` times a copy of the func SS
constraints with tx_clk's period 10% longer, and the same constraints
with VTS short of SLVT (of LVT in the base grade, since the constraints
name an RVT driving cell). ``handoff-arcs-link-fault`` runs one flat
arcs session with that VTS. ``make handoff-faults`` runs all but the pin
fault on the base grade, where each failed as it must. The outcome on
the grade is given in the following table.

=========================  ==================================  ======================================
Target                     Bad input                           Outcome on the grade
=========================  ==================================  ======================================
handoff-check-fault        s_axis_tx_tvalid 100 ps later in    fails as it must, func SS setup 39.495
                           func at SS                          ps against sign-off's 58.550 ps
handoff-unclocked-fault    clock pin of the first flop of      fails as it must, 46 unclocked pins,
                           chain 0 left open                   u_shadow_tx.q[113] not a spare
handoff-arcs-fault         late arcs of hrdata[19] 10% faster  fails, but the check fails without it
                           in the top's SS view                too; the row falls from -0.35 to
                                                               -84.40 ps, 3 pins optimistic for 2
handoff-reader-fault       tx_clk at 895.18 ps, then VTS       fails as it must, on the period item,
                           LVT RVT                             then on the cells item with 69 SLVT
                                                               masters left as black boxes
handoff-arcs-link-fault    VTS LVT RVT in a flat session       stops as it must, 73 masters of no
                                                               library read
handoff-pins-fault         s_axis_tx_tvalid moved 0.128 um     fails as it must, on that pin alone
=========================  ==================================  ======================================

Because the grade's views already fail the check of section 4.3,
``handoff-arcs-fault`` shows the fault only in the figures of its row
until the grade's views pass.

8 Release 1.4
=============

Release 1.4's layouts are made afresh at both grades, with clock gates on
the memories' clock pins and on four register banks of each branch. The
hand-off holds the same files as before, written from the new layouts:
the views of each level are written again one corner a session, and the
scan netlists now hold the gates, whose test pins are on scan_en. The
gates change no boundary arc's kind. The power of each level for the
SoC's budget is given in Bayamo-DPD integration notes, section 11.1.

The first run of ``make -j4 handoff`` on these layouts, from a clean
clone of commit d83757b, passed every check at the 1228.8 MHz grade (102,
36, 27 and 18 items) and failed five rows of the base grade's comparison
of section 4 (31 of 36 passed): views optimistic by up to 0.30 ps, as
given in the following table in ps, flat slack less the view's.

==========  ======  ======================  ==============  =================
Level       Corner  Arc                     Least and most  Optimistic pins
==========  ======  ======================  ==============  =================
bayamo_dpd  SS      setup                   -0.30 to +1.96  42 of 169
bayamo_dpd  TT      setup                   -0.01 to +2.36  1 of 169
bayamo_dpd  FF      early clock to output   -0.14 to +2.82  34 of 117
dpd_branch  SS      setup                   -0.19 to +1.08  134 of 570
dpd_branch  TT      setup                   -0.17 to +1.13  132 of 570
==========  ======  ======================  ==============  =================

Commit 52319f7 raised the base grade's guards of section 4.1 to those of
the following table. The top is laid out on the branch's views, so the
base top was laid out again (run TE7). Its clock-tree trial put the
branches' orx_clk port registers 25.7 ps ahead of the top's mean, past
the 25 ps bar, and a second BUFx2 at each branch's orx_clk pin put the
final layout's 27.2 ps behind. With one RVT BUFx2 there (run TE8) the
trial gives 23.2 ps and the final layout 19.2 ps. The grade's guards,
views and layouts are unchanged.

==========  ==================  ===============  ===================
Level       Late delay          Early delay      Setup and hold
==========  ==================  ===============  ===================
dpd_branch  none                1.5% less        1.5 ps more
bayamo_dpd  0.3% more           0.9% less        3.5 ps more
==========  ==================  ===============  ===================

For a while the tree instead kept the branch's flow guard and added the
0.5 ps to the hand-off's copy of the branch's views only. The comparison
of section 3.2 then failed, as it must: the top's sign-off reads the
branch's views (section 4.6), and the copy was not the view that
sign-off read. That scheme was dropped.

On run TE8's layout ``make handoff-base`` passed 102, 36 and 27 items
(SDC, views and LEF); the grade's hand-off passed 102, 36, 27 and 18
items in the clean clone of d83757b, on the same grade layouts.

``make release-1.3.1-pins`` compares both grades' abstracts of both
levels with release 1.3.1's, built from its commit: at d83757b it passed
36 of 36 items, every pin in place, the grade's abstracts equal to
release 1.3.1's byte for byte. The release runs (``runs/release_1_4.rst``)
repeat both grades' hand-off from a clean clone.

9 Open points
=============

The following is not covered by these checks:

* Crosstalk is not analysed, and coupling is grounded as the extraction
  gives it.
* The resolved SDC describes this layout. After a new layout both
  ``make handoff-views`` and a sign-off run of that layout are needed,
  and the comparison fails until the sign-off run matches.
* The Liberty comparison covers func mode, which the views are written
  in. Shift and capture read the same views and are not compared.
* The views leave out the exceptions that name -through or -to points.
  Their share of the differences in section 4 was not separated out.
* The guards of section 4.1 were set on the layouts of runs F6, TF5 and
  TE1. A new layout may need others, and the check of section 4 then
  fails. Without the 0.3% share the top's late arcs come out up to 0.8 ps
  short on the layout of run TE1 (``irq``, ``scan_out[15]`` and
  ``scan_out[14]`` at SS, 0.2% of their arcs). For those ports the
  shortfall sits at the hclk port. Flat timing gives the port's driving
  cell 19.4 ps into the extracted net and no wire delay to the first
  clock buffer. The view's reader gives the driver 16.1 ps into the
  view's pin capacitance, and the view's arc carries about 2.5 ps from
  the pin to that buffer. A Liberty pin cannot carry the net's effect on
  the driver, so the share stays. The top's early arcs (up to 0.6% short)
  and setup checks (up to 1.7 ps) on the layout of run TF5 were not
  traced.
* The top's patch stage takes the branch's views stamp, which hashes the
  views scripts. A change of those scripts alone therefore runs the top's
  patch, repairs and finish again. In release 1.2 that rebuild gave run
  TE1's DEF, GDS and netlist.
* The top's constraints apply their 5% cell derate to the branch's cell
  as well, so the top's sign-off counts the derate twice on the branch's
  clock-to-output arcs. The top's own views session lifts it.
* The memories have a typical view only, timed at every corner with the
  SDC's 10% derate.
* The 1228.8 MHz grade's views take guards of their own, set from the
  residuals of one layout (section 7.2); the top's early clock-to-output
  arcs at SS come within 0.92 ps of the 10 ps bound.
* The grade's top sign-off run that the hand-off is compared with ends
  on SIGNOFF PASS since release 1.3.1 (Bayamo-DPD integration notes,
  section 10.4). At release 1.3 it ended on SIGNOFF OPEN on the
  testbench's reset_tx run, outside timing, and the comparison used its
  timing figures, parasitics and input digests, which that run gave in
  full.
* The grade's spare lists are copied into ``doc/spares`` as
  ``LEVEL_1229_spares.txt`` by ``make spare-lists``; the hand-off reads
  them from the grade's build folders.
