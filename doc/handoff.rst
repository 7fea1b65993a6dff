.. ---------------------------------------------------------------------------
.. handoff.rst : hand-off views of bayamo_dpd for chip integration
.. ---------------------------------------------------------------------------

==========================
Bayamo-DPD hand-off views
==========================

The top ``bayamo_dpd`` places the hardened partition ``dpd_branch`` twice,
as ``u_branch_main`` and ``u_branch_peak``, the peaking copy mirrored. It
is timed in three modes (func, shift and capture) at the SS, TT and FF
corners, and it is built at two speed grades from the same RTL: the base
grade (tx_clk 904.22 ps) and the 1228.8 MHz grade (tx_clk 813.80 ps). The
SoC takes the top as a hard block, and for a flat analysis it also needs
the parasitics and constraints of each level.

``make handoff`` writes and checks the views of both grades and of
outline B: ``make handoff-base`` into ``build/handoff``, ``make
handoff-1229`` into ``build/handoff_1229`` and ``make handoff-b`` into
``build/handoff_b`` (section 10). Each first brings the layouts and views that it
reads up to date, the base grade's target also the committed chain files
and spare lists, and then runs two targets of ``handoff.mk``. ``handoff-views`` copies and writes the files, and
``handoff-check`` checks them against the sign-off runs of the same
layouts. The rules of ``handoff.mk`` read the levels' build folders and
never start the layout flow, so a new layout is taken up by running them
again.

The views and figures below are those of main's layouts: runs F13
(``dpd_branch``) and TE11 (``bayamo_dpd``) at the base grade, QF8
(``dpd_branch_1229``) and QT10 (``bayamo_dpd_1229``) at the 1228.8 MHz
grade, and OB7 (``bayamo_dpd_b``) for outline B. The branches are
release 1.6's, and the tops were laid out again after the repair of the
register block. All five runs end on SIGNOFF PASS. The figures were read
from the hand-off in the project's folder, which ``make handoff-base``,
``make -j3 handoff-1229`` (at commit 00c170f) and ``make -j3 handoff-b``
wrote and checked, each ending in exit 0 (Bayamo-DPD register block
repair record, section 5). Release 1.6's views (runs TE9, QT9 and OB6)
were written and checked in a clean clone of commit 1dc1c69, where
``make -j4 handoff`` took 3,426 s (Bayamo-DPD release 1.6 record,
section 5). The power of each
level for the SoC's budget is given in the Bayamo-DPD integration notes,
under power for the SoC's budget. The hand-offs of earlier releases are
described in the Bayamo-DPD release notes.

1 Contents
==========

1.1 Files
---------

The hand-off folder of each grade holds the files given in the following
table. The grade's files keep the base grade's names, since the modules
keep theirs.

============================================  ==================================================
File                                          Contents
============================================  ==================================================
bayamo_dpd.gds                                Top layout with both branches merged in
bayamo_dpd.lef                                Abstract of the top
bayamo_dpd_{SS,TT,FF}.lib                     Timing view of the top, func mode
dpd_branch_{SS,TT,FF}.lib                     Timing view of the branch, as the top's layout and
                                              sign-off read it
bayamo_dpd.v                                  Routed scan netlist of the top, branches as cells
dpd_branch.v                                  Routed scan netlist of the branch
spef/bayamo_dpd_{SS,TT,FF}.spef               Parasitics of the top, branches as cells
spef/dpd_branch_{SS,TT,FF}.spef               Parasitics of one branch
constraints/bayamo_dpd_{mode}_{corner}.sdc    Nine SDC files, one for each mode and corner, port
                                              budgets resolved (bayamo_dpd_func_SS.sdc and so
                                              on)
bayamo_dpd_chains.txt                         Scan chains of the top, branch cells included
dpd_branch_chains.txt                         Scan chains of the branch
bayamo_dpd_spares.txt                         Spare cells of the top
dpd_branch_spares.txt                         Spare cells of one branch
============================================  ==================================================

The memories are the kit's fake macros, which have no layout, so they
stay empty cells in the GDS. The ``work`` and ``check`` subfolders hold
the session inputs, logs and reports and are not part of the hand-off.

1.2 Speed grades
----------------

Both grades are written by the same rules of ``handoff.mk``. The
1228.8 MHz grade is the same design laid out again in levels of its own
(Bayamo-DPD integration notes, on the 1228.8 MHz grade), and it takes the
base grade's slot in the SoC. The inputs that differ between the two
hand-offs are given in the following table.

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
Guards of the views      the base grade's (section 4.2)  the grade's own (section 4.2)
Spare lists from         doc/spares                      the levels' build folders
Pins compared with       none                            the base grade's abstracts
=======================  ==============================  ==================================

Every session that reads the committed constraints is given the grade, so
each resolved SDC of the grade creates tx_clk with a period of 813.800 ps
and orx_clk with 1627.600 ps and sets their setup uncertainty to 24.420
and 48.830 ps, where the base grade's files hold 904.220, 1808.440, 27.130
and 54.260 ps.

2 Parasitics
============

Each level's SPEF is extracted by OpenROAD's ``extract_parasitics`` from
its final DEF, with the platform's rules (``rcx_patterns.rules``) and the
via resistances of the platform's ``setRC.tcl``. This is the extraction
step of the flat timing (``scripts/flat_timing.tcl``), and it is the one
that sign-off runs. ASAP7 has a single rule set, so the SS, TT and FF
files of a level hold one extraction. The layout tool's own extraction
after routing is not used, because it gave the branch of run F6 10.5%
more capacitance.

In all three hand-offs every SPEF equals sign-off's parasitics of the
same level and corner apart from the ``*DATE`` line,
which ``make handoff-check`` verifies (section 3.3).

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
procedure of the sign-off installation that the SoC does not have
(Bayamo-DPD timing constraints, section 4). The hand-off SDC is therefore
written by ``scripts/handoff_sdc.tcl``, one OpenROAD session for each mode
and corner. The session reads the layout, the corner's libraries and the
SPEF as sign-off does, reads the committed SDC with the tree built and
every clock propagated, and writes the constraints with ``write_sdc``. The
SPEF is read again after the SDC, because the procedure leaves reduced
net models behind that a later ``set_load`` does not reach.

Every ``-reference_pin`` is then replaced by a number. An input delay
grows, and an output delay shrinks, by the clock network latency from the
clock's source to the reference register (late arrival for ``-max``,
early for ``-min``). The timer adds the source latency of a generated
clock to a port delay by itself, so that part is left out. Every session
of the three hand-offs resolved 574 port delays. The first line of each
file names the script, and the second states that times are in ps and
that port delays count from each clock's edge at its source.

The resolved files hold numbers of one layout. A new layout gives new
numbers, and ``make handoff-views`` writes them again. Because a
reference register's latency differs by corner, each corner has its own
file.

3.2 Settings of the reader
--------------------------

The following settings must be applied by the reader as well, because
sign-off applies them and they are not part of the SDC:

* Recovery and removal checks and clock gating checks are enabled
  (``sta_recovery_removal_checks_enabled`` and
  ``sta_gated_clock_checks_enabled``).
* The sequential libraries are read without the ``when`` condition
  ``(ENA) + (!ENA * SE)`` of the clock gates' clock arcs, which the kit
  puts on every ICG cell. With the enable held by case analysis the timer
  otherwise passes no edge through a gate, and the generated clocks
  behind it lose their source latency.
* ``dpd_branch`` is timed by its Liberty view, as in sign-off of the top.
  A flat analysis reads the branch netlist and SPEF instead (section 2)
  and finds the branch's own paths too.

3.3 Comparison with sign-off
----------------------------

``scripts/handoff_timing.tcl`` reads each resolved SDC in a fresh sta
session with the hand-off netlist, SPEF and libraries, and stops if the
port budget procedure is loaded or if the file still names a reference
pin or sources another file. ``scripts/handoff_compare.py`` then compares
the session's worst setup and hold slack with the figures of the sign-off
run of the same layout. The comparison fails when any of the following
holds:

* a difference exceeds 2 ps (``HANDOFF_BOUND``),
* either level's sign-off run read another DEF, or the top's another
  branch abstract or branch view, than the hand-off holds,
* a SPEF differs from sign-off's apart from its date,
* a constraint matches no object, a loaded net lacks parasitics or a
  driver is partly annotated,
* a session timed tx_clk or orx_clk at another period than sign-off's,
* the threshold flavours of the libraries read differ from those of the
  netlist's cells, or a cell other than a filler or tap cell is left as a
  black box,
* ``check_setup`` reports anything beyond the findings accepted below.

The timer links a cell of a library that was not read as an empty black
box without an error, so a session that lacked the SLVT libraries would
time the grade's 1,746 SLVT cells at the top (run QT10) as nothing. The
counts by flavour guard against that. The comparison has 102 items: six on
the inputs, six on the SPEF, and ten for each of the nine sessions. The
script exits with 1 on a failure.

``check_setup`` reports the inputs without an input delay, ``hresetn``,
``orx_rst_n``, ``tx_rst_n`` and ``test_occ_en[0:1]`` in every mode and
``scan_clk`` in func, where it carries no clock. The first five are
bounded by ``set_max_delay -ignore_clock_latency`` and cut for hold.
These are the committed constraints as sign-off reads them, so
``check_setup`` is not entirely clean. The comparison accepts a missing
input delay only on a port that a ``set_max_delay -from`` bounds or that
is a clock port in another mode.

The spare flip-flops have their clock pins tied (Bayamo-DPD integration
notes, under spare cells), so ``check_setup`` reports their CLK pins as
unclocked registers in every session, 46 at the base grade's top and 45
at the grade's. The comparison accepts unclocked registers and
unconstrained endpoints only where every pin that they name belongs to a
cell of the top's spare list, which it reads from the build beside the
netlist (section 7).

Both grades passed all 102 items. The worst slack of sign-off (runs TE11
and QT10) is given in the following table, in ps. The resolved SDC in a
fresh session gave the same figure to 0.001 ps in every mode and corner,
as did the writing session with the reference registers.

=======  ======  ===========  ==========  ===========  ==========
Mode     Corner  Setup, TE11  Hold, TE11  Setup, QT10  Hold, QT10
=======  ======  ===========  ==========  ===========  ==========
func     SS      78.140       34.588      35.824       27.312
func     TT      233.824      19.507      197.261      18.983
func     FF      282.478      12.169      242.566      12.395
shift    SS      379.196      34.588      316.370      27.312
shift    TT      530.436      19.507      461.442      18.983
shift    FF      617.415      12.169      545.362      12.395
capture  SS      78.140       34.588      35.824       27.312
capture  TT      233.824      19.507      197.261      18.983
capture  FF      294.232      12.169      242.566      12.395
=======  ======  ===========  ==========  ===========  ==========

No constraint matched nothing, every loaded net was annotated, and every
session timed sign-off's periods. The flavours linked were those read:
5,340 LVT and 26,050 RVT cells at the base grade's top, and 3,294 LVT,
25,718 RVT and 1,746 SLVT cells at the grade's, with only fillers and tap
cells left as black boxes.

4 Liberty views against flat timing
===================================

4.1 How the views are written
-----------------------------

Each level's views ``{level}_{SS,TT,FF}.lib`` are written by the layout
tool in func mode, one session a corner, by ``flow/common/views.tcl``
(``make views-branch`` and ``make views-top``, and their ``-1229``
twins). The SS session also writes the LEF abstract. A session loads the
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
  the branch's views carry the branch's own (section 4.4).
* After the writer, ``scripts/view_derate.py`` scales each output's
  clock-to-output and combinational arcs by the derated over the nominal
  arrival of the output's latest path, as the same session times it with
  the clock reconvergence credit turned off (section 4.3). The writer
  derates the check arcs itself, but leaves every delay arc at its
  nominal delay.
* The guards of section 4.2 are added.

Every output of both branches and every output of the top that the top
drives itself reads factors of 1.05 late and 0.95 early.
Outputs that the branch drives through the top (``scan_out[0]`` to
``scan_out[7]`` and ``m_axis_*``) read less, because the branch's part of
the arc carries its derate already: 1.019 to 1.024 late and 0.974 to
0.980 early at the top of run TE11, and 1.016 to 1.024 late and 0.975 to
0.982 early at the top of run QT10. Each session leaves its factors in
``{level}_{corner}.derates`` beside the view, and the view's first line
names the script and the guards.

4.2 Guards
----------

The guards cover what flat timing still finds after the derates. They are
added to the delay arcs as a share (late delays grow, early ones shrink)
and to every setup and hold table in ps. The guards are given in the
following table, outline B's in section 10. The base branch's are set in
``flow/common/views.tcl``, the base top's and the grade's in
``flow(view_guard)`` of ``flow/bayamo_dpd/config.tcl``,
``flow/dpd_branch/grade_1229.tcl`` and ``flow/bayamo_dpd/grade_1229.tcl``.

================  ==========  ============  ==============
Level             Late delay  Early delay   Setup and hold
================  ==========  ============  ==============
dpd_branch        none        1.5% less     1.5 ps more
bayamo_dpd        0.3% more   0.9% and      4.0 ps more
                              0.5 ps less
dpd_branch_1229   0.2% more   1.5% less     1.5 ps more
bayamo_dpd_1229   0.5% more   1.25% less    5.0 ps more
================  ==========  ============  ==============

The grade top's 5.0 ps holds from main's commit 00c170f; release 1.6's
views of that level were written with 4.0 ps. The guards sit in the
views that the flow writes, so the branch's views
in the hand-off are the ones that the top's layout and sign-off read, and
the comparison of section 3.3 checks that they are. A change of a guard
therefore lays the top out again (section 9).

The branch's early share covers the branch's state outputs that feed the
top's capture registers. On run F6, with the derates already scaled, 136
of the branch's 138 early clock-to-output arcs came up to 1.2% short (3.0
ps). The view sees the top's net on each output as a load at its pin, and
flat timing put the arrival at the top's first gate 2.3 ps later.

The top's late share covers the outputs that launch from hclk. Without it
the top's late arcs came out up to 0.8 ps short on the top of run TE1
(``irq``, ``scan_out[15]`` and ``scan_out[14]`` at SS, 0.2% of their
arcs). For those ports the shortfall sits at the hclk port. Flat timing
gives the port's driving cell 19.4 ps into the extracted net and no wire
delay to the first clock buffer. The view's reader gives the driver
16.1 ps into the view's pin capacitance, and the view's arc carries about
2.5 ps from the pin to that buffer. A Liberty pin cannot carry the net's
effect on the driver, so the share stays. The same three ports are the
top's least pessimistic late arcs at SS on runs TE11 (+0.10 to +0.66 ps)
and QT10 (+0.62 to +1.16 ps).

The top's early share and the check guards were first set at 0.7%,
3 ps (top) and 1 ps (branch) on the layouts of runs TF5 and F6, where the
top's early arcs came up to 0.6% short and its setup checks up to 1.7 ps
short, for causes that were not traced. Release 1.4 raised the base
grade's check guards by 0.5 ps at both levels and the top's early share
by 0.2 points. On release 1.4's first layouts (runs F12 and TE6, checked
in the clean clone of d83757b) the branch's setup checks had come up to
0.19 ps short at SS and TT, the top's up to 0.30 ps short at SS, and the
top's early clock-to-output arcs up to 0.14 ps (0.09%) short at FF
(Bayamo-DPD release notes, section 6).

On release 1.6's base top (run TE9) the hand-off check found the top's
setup arcs up to 0.14 ps (SS) and 0.12 ps (TT) short and its early
clock-to-output arcs up to 0.31 ps short (FF), so its check guard rose to
4.0 ps and 0.5 ps comes off each early arc.

The grade's guards were set on the grade's layouts of commit 37a382f,
where the base grade's guards of that time left the views up to 1.18 ps
optimistic: the top's setup arcs by up to 0.92 ps (TT), its early
clock-to-output arcs by up to 1.18 ps (FF, on ``m_axis_main_tdata``,
which the branch drives through the top) and its late ones by 0.35 ps
(SS), and the branch's setup arcs by up to 0.23 ps and its late
clock-to-output arcs by 0.03 ps (SS). An early share of 1.5% at the top
put one SS arc 10.33 ps above flat timing, past the check's 10 ps margin,
so 1.25% was taken. The grade's guards were not derived again on release
1.6's layouts of the grade (runs QF8 and QT9), which passed with them
(Bayamo-DPD release 1.6 record, section 5). On main's grade top (run
QT10) the top's setup arcs came up to 0.26 ps (SS) and 0.37 ps (TT)
short with the 4.0 ps check guard, so the grade top's check guard is
5.0 ps (Bayamo-DPD register block repair record, section 5), with which
run QT10's views pass (section 4.6).

4.3 Reconvergence credit in the derate factors
----------------------------------------------

The factor of an output is the derated over the nominal arrival of its
worst path, and the timer ranks paths by slack. The committed output
budgets count from a reference register's clock pin, so the capture
clock of an output path runs down the top's own tree. The timer then
credits the part of the tree that the launch and capture clocks share.
The credit exists only in the derated pass, because only there do the
early and late clock paths differ, and it depends on the launch flop.
With the credit on, the worst-slack path to ``hrdata[2]`` to
``hrdata[11]`` came from another flop in each pass. For ``hrdata[10]``
at SS, in the views session of the top of run TE1, the paths from two
flops of the read address decode gave the figures of the following
table, in ps.

=======  ====================  =======  ======  ======
Pass     Launch flop           Arrival  Credit  Slack
=======  ====================  =======  ======  ======
derated  u_regs.dp_word[9]     896.54   20.82   686.37
derated  u_regs.dp_word[4]     902.94   27.31   686.46
nominal  u_regs.dp_word[4]     859.94   0       721.63
nominal  u_regs.dp_word[9]     853.85   0       724.31
=======  ====================  =======  ======  ======

``u_regs.dp_word[4]`` shares the leaf buffer of the reference register
and gets the larger credit, so the derated pass ranked
``u_regs.dp_word[9]`` first. The factor came out 896.54 over 859.94,
1.0426, where every cell and net carries 1.05, and the arc was 6.4 ps
short before the guards. The flat check times the ports against the port
clock at a budget of 0, with no such credit, and takes
``u_regs.dp_word[4]``. The ten ports read 1.043 to 1.045 at SS and 1.045
to 1.046 at TT. At FF both passes took the same flop and the factors were
1.05.

The rest of the path was compared with flat timing stage by stage. From
the flop's clock pin to the port, the cell and wire delays, slews and the
10 fF load agree to 0.03 ps (738.54 ps in the views session and 738.57 ps
flat, both derated). The clock paths differ only by the driving cell of
hclk and the slew that it carries down the tree, 27.7 ps in all at the
flop. The view leaves the driver out and the check's shell adds it back,
so that part is looked up in the arc's table by the clock pin's
transition. Without the late share the ten ports still come out up to
0.3 ps short, like the top's other late arcs that launch from hclk
(section 4.2).

``flow/common/views.tcl`` therefore turns the credit off
(``sta_crpr_enabled 0``) while it measures the arrivals, so both passes
rank paths by arrival alone. Every one of the ten ports then reads 1.05,
and the branch's factors do not change.

4.4 The branch's views in the top's sign-off
--------------------------------------------

The top's constraints apply their 5% cell derate to every cell, the
branch's included, and sign-off's constraint check asks for it on every
instance unless a reason is listed. The top's sign-off therefore reads
the branch's delay arcs with the derate counted twice, which makes them
pessimistic. On the top of run TF5 with release 1.1's branch views, read
that way at SS, the branch's outputs came 12.7 to 21.2 ps pessimistic
against flat timing, and 7.1 to 11.2 ps at FF, while the inputs were
unchanged. A sign-off run of the timing group on that layout with those
branch views gave the same worst setup and hold slack as run TF5 in every
mode and corner, because no path through the branch's boundary was the
worst one. This was not measured again on release 1.6's or main's
layouts.

The top's own views session and the check of section 4.5 lift the top's
derate from the branch's cell, so the top's views and the check read the
branch's views as they are written. Because the top's layout and sign-off
read the branch's views from the flow, a guard that the hand-off added to
its own copy alone would leave the SoC's branch views different from the
ones that were signed off. The comparison of section 3.3 fails on that,
as it must, so the branch's guards are those of the flow.

4.5 The check
-------------

``scripts/handoff_arcs.tcl`` times every boundary pin of each level at SS,
TT and FF, once flat with both netlists and SPEFs and once by the level's
view, and ``scripts/handoff_arcs.py`` compares the slack of each pin for
setup and hold. The difference is flat slack less the view's slack, so a
negative value marks the view as optimistic. The check fails if any of
the following holds:

* a pin is optimistic by more than the 0.005 ps of the figures'
  rounding,
* a pin is more than 10 ps pessimistic (``ARCS_MARGIN``),
* a pin has a path on one side and none on the other,
* a session did not run, or a flat session finds a cell of no library
  read.

The check counts 36 items at each grade and is part of ``make
handoff-check``.

At the top, every budgeted port gets a delay of 0 against its port clock
(``tx_clk_occ`` leads back to ``tx_clk``), and paths from inputs to
outputs are cut after each combinational arc has been read as the slack
of its own path. The view is read as a cell in a shell with the top's
ports, with the port clocks, uncertainty, driving cells, loads and port
constants of the resolved func SDC and no derate. Its clocks stay
propagated, because with ideal clocks the timer would take the view's
clock tree path off every check. The top's ``htrans[0]`` drives nothing
and is the one top input without a path.

The branch is timed inside the top, with the top's resolved func SDC,
netlist, SPEF and clock trees, and the worst path through each of its 712
data pins (both copies) is read. By the view, the top's netlist sees each
branch as a cell, with the top's derate lifted from it. Inside the top
was chosen over the branch alone because the top is the only reader of
the branch's views, and its nets, slews, clock arrival and reconvergence
credit at the branch's pins are then exactly those that the views are
read under. The branch's ``scan_en`` and ``test_mode``, held by case
analysis, have no path in either copy.

4.6 Results
-----------

Both grades passed all 36 items. The differences are given in the
following table, in ps, flat slack less the view's, each cell giving the
least and the most over the row's pins. No pin of either grade is
optimistic. The top's rows are those of runs TE11 and QT10, and the
branch's those of runs F13 and QF8 timed inside them.

==========  ======  ======================  ====  ==============  ==============
Level       Corner  Arc                     Pins  Base grade      1228.8 MHz
==========  ======  ======================  ====  ==============  ==============
bayamo_dpd  SS      setup                   169   +1.11 to +3.35  +0.74 to +3.47
bayamo_dpd  SS      hold                    169   +2.81 to +4.19  +3.42 to +6.33
bayamo_dpd  SS      late clock to output    117   +0.10 to +3.92  +0.62 to +7.30
bayamo_dpd  SS      early clock to output   117   +1.95 to +7.96  +1.82 to +8.27
bayamo_dpd  SS      combinational, late     4     +0.79 to +1.59  +1.33 to +1.59
bayamo_dpd  SS      combinational, early    4     +1.55 to +1.91  +1.99 to +2.52
bayamo_dpd  TT      setup                   169   +1.43 to +3.26  +0.63 to +3.75
bayamo_dpd  TT      hold                    169   +3.80 to +4.69  +4.70 to +7.94
bayamo_dpd  TT      late clock to output    117   +0.42 to +4.03  +1.07 to +7.17
bayamo_dpd  TT      early clock to output   117   +1.30 to +5.32  +0.52 to +5.49
bayamo_dpd  TT      combinational, late     4     +0.52 to +1.10  +0.89 to +1.00
bayamo_dpd  TT      combinational, early    4     +1.30 to +1.48  +1.39 to +1.68
bayamo_dpd  FF      setup                   169   +1.65 to +3.38  +1.35 to +3.84
bayamo_dpd  FF      hold                    169   +4.08 to +5.05  +5.21 to +7.73
bayamo_dpd  FF      late clock to output    117   +0.56 to +3.95  +1.28 to +5.98
bayamo_dpd  FF      early clock to output   117   +1.02 to +3.85  +0.10 to +3.58
bayamo_dpd  FF      combinational, late     4     +0.42 to +0.84  +0.69 to +0.78
bayamo_dpd  FF      combinational, early    4     +1.05 to +1.21  +1.07 to +1.27
dpd_branch  SS      setup                   570   +0.70 to +1.58  +0.54 to +1.75
dpd_branch  SS      hold                    570   +1.42 to +2.58  +1.33 to +2.74
dpd_branch  SS      late clock to output    138   +0.82 to +4.37  +0.60 to +3.95
dpd_branch  SS      early clock to output   138   +1.09 to +4.52  +1.45 to +4.51
dpd_branch  TT      setup                   570   +0.56 to +1.53  +0.59 to +1.67
dpd_branch  TT      hold                    570   +1.46 to +2.60  +1.33 to +2.67
dpd_branch  TT      late clock to output    138   +0.42 to +3.04  +0.38 to +2.84
dpd_branch  TT      early clock to output   138   +0.61 to +2.90  +1.05 to +3.24
dpd_branch  FF      setup                   570   +0.71 to +1.51  +0.72 to +1.75
dpd_branch  FF      hold                    570   +1.48 to +2.50  +1.30 to +2.45
dpd_branch  FF      late clock to output    138   +0.35 to +2.28  +0.21 to +1.97
dpd_branch  FF      early clock to output   138   +0.45 to +2.19  +0.90 to +2.61
==========  ======  ======================  ====  ==============  ==============

The four least and four most pessimistic pins of each row are listed in
``check/arcs.rpt`` of each hand-off. The least margins of the base grade
are those of ``scan_out[15]`` on the top's late clock-to-output arcs at
SS (+0.10 ps) and of ``u_branch_main/scan_out[3]`` on the branch's late
clock-to-output arcs at FF (+0.35 ps), and the grade's least is that of
``m_axis_peak_tdata[20]`` on the top's early clock-to-output arcs at FF
(+0.10 ps), so a layout that moves them can need the guards set again.
The largest pessimism of both grades is on the outputs that the branch
drives through the top (``scan_out[7]`` at SS, +7.96 ps at the base
grade and +8.27 ps at the grade), where the branch's early guard and the
top's both apply. The grade's top comes within 1.73 ps of the 10 ps
margin there.

5 LEF abstract and pins
=======================

5.1 Abstract against the GDS
----------------------------

``scripts/handoff_lef.py`` checks the top's abstract against the GDS, the
netlist and the sign-off configuration's feed points. Both grades passed
all 27 items on runs TE11 and QT10. The findings, the same at
both grades but for the last row, are given in the following table.

=====================  ==============================================================
Item                   Finding
=====================  ==============================================================
Outline                187.11 x 103.95 um, the GDS outline
Signal pins            298, equal to the netlist's ports and directions. 59 on M4,
                       197 on M5 and 42 on M6, each on a GDS pin shape with its label
Supply pins            VDD (69 shapes) and VSS (70 shapes) on M7 only, each on a GDS
                       M7 pin shape, and no other M7 pin shape in the GDS
Blockages              M1 to M7 wholly obstructed, and no GDS metal outside the
                       obstruction and pins
Above M7               No GDS shape on V7, M8, V8, M9 or V9
Edge straps            One 0.032 um strap of each net, at x = 186.496 um (VDD) and
                       186.560 um (VSS), clipped by the die edge. They are pins but
                       carry no feed point
M7 straps              7,714.9 um2, 39.7% of the die (19,450.1 um2)
Other M7 metal         169.2 um2 (0.87%) at the base grade, 253.7 um2 (1.30%) at the
                       1228.8 MHz grade
=====================  ==============================================================

The M7 straps are 0.544 um wide, one of each net in every 2.7 um. Because
the abstract obstructs the whole of M7, the SoC cannot route over the
block on M7, and M8 and above are free.

5.2 Feed points
---------------

The SoC feeds the block from M8 rows at a 20 um pitch, at y = 10, 30, 50,
70 and 90 um, with a V7 cut wherever a row crosses a 0.544 um strap. That
gives 340 VDD and 345 VSS feed points at both grades.
``scripts/feed_points.py`` derives them from the DEF. Each lies on the
abstract's pin of its net, and together they equal the sources of the
sign-off configuration (``[power]``). From them sign-off held the static
drop at the top to 1.34% on VDD and 1.24% on VSS in run TE11 (limit 2%)
and to 1.52% and 1.40% in run QT10 (limit 1.9%).

5.3 Pins against the base grade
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

Obstructions, antenna figures, pin properties other than those above, the
order of the pins, and the GDS behind the abstract are not compared.
Obstruction layers that differ are listed as a note. The GDS is checked
against each grade's own abstract by the check of section 5.1.

All 18 items passed on runs QT10 and QF8 against TE11 and F13. Both
abstracts of the grade have the base grade's size (187.11 by 103.95 um
and 96.768 by 47.25 um) and all 300 and 360 pins with the same direction,
use, layers and shapes, 437 and 376 shapes in all. The top's pins lie 59
on M4, 197 on M5, 42 on M6 and 2 on M7, and the branch's 358 on M4 and 2
on M6. The one difference is that the grade's obstructions also cover the
SLVT implant layers (``SLVTN`` and ``SLVTP``).

5.4 Pins against release 1.3.1
------------------------------

Release 1.4 takes release 1.3.1's slot, so ``make release-1.3.1-pins``
compares both grades' abstracts of both levels with release 1.3.1's,
which ``make release-1.3.1`` builds from its commit (91240e2) in
``build/release_1_3_1``. The comparison is that of section 5.3, on four
pairs. In the clone of 1dc1c69 it passed 36 of 36 items on the abstracts
of runs F13, TE9, QF8 and QT9, every pin in place. On the abstracts of
runs F13, TE11, QF8 and QT10 the same comparison
(``scripts/handoff_pins.py`` on the four pairs) passed 36 of 36 items as
well. The grade's abstracts are the same files as release 1.3.1's, by
their digests, and the base grade's differ from release 1.3.1's in their
bytes but in no compared item. This target is not part of ``make
handoff``, and ``scripts/release_runs.sh`` runs it as the last release
step.

6 Scan netlists and chain files
===============================

Both routed netlists are scan-stitched, and they hold the clock
gates (Bayamo-DPD trap and thermal compensator specification, section
4.5), whose test pins the scan step joins to scan_en (Bayamo-DPD
integration notes, on clock gates and test). The gates change no boundary
arc's kind. The spare flip-flops are scan flops outside the chains
(section 7).

At both grades (runs F13, TE11, QF8 and QT10) the top has 16 chains and
the branch 4. Each branch segment forms the end of one top chain. A top
chain runs from ``scan_in[k]`` through 33 or 34 top flops on tx_clk into
the branch's ``scan_in[j]``, and the branch's ``scan_out[j]`` drives the
top's ``scan_out[k]``. The branch's chains hold 472 or 473 cells. Branch
segment 3 ends on orx_clk flops behind a lockup latch, so top chains 6
and 7 run on tx_clk and orx_clk. Chains 0 to 7 hold 506 cells each.
Chains 8 to 15 hold top flops only, 506 cells each, ordered by domain,
with one lockup latch in chain 8 (tx_clk to orx_clk) and one in chain 14
(orx_clk to hclk). The stitching is given in the following table.

===========  ===============  ===============
Top chains   Branch copy      Branch segments
===========  ===============  ===============
0, 1, 2, 6   u_branch_main    0, 1, 2, 3
3, 4, 5, 7   u_branch_peak    0, 1, 2, 3
===========  ===============  ===============

The chain files give every cell of every chain with its master, clock
and inversion from the scan input. Each chain's header gives its ports,
cells, lockup latches, parity and clocks. The branch's cells appear in
the top's file under their hierarchical names (``u_branch_main/...``),
and each top chain's header counts the lockup latches of its branch
segment. The hand-off puts one line ahead of the layout's own header
that names ``flow/common/scan_stitch.tcl``, which writes the chains in the
place stage.

7 Spare lists
=============

The spare lists give each spare cell of a level with its kind, master,
cluster, place (``x_um`` and ``y_um``) and tied pins. Each cluster holds
20 cells of 17 kinds, among them one scan flip-flop (SDFHx1), and every
input is tied low by the cluster's TIELO. The clusters of the lists of
runs TE11, F13, QT10 and QF8 are given in the following table.

================  ==========  ================
Level             Clusters    Cells
================  ==========  ================
bayamo_dpd        46          920
dpd_branch        19          380
bayamo_dpd_1229   45          900
dpd_branch_1229   19          380
================  ==========  ================

The lists are written by the finish stage's spare hook
(``flow/common/hooks/spares_list.tcl``), whose line heads each list. The
base grade's hand-off copies the committed lists of ``doc/spares``, which
``make spare-lists`` first writes again from the build, and each begins
with a line of that copy rule. The grade's hand-off copies the lists
from the grade's build folders, without that line. The comparison of
section 3.3 reads the top's list from the build at both grades.

8 Bad inputs
============

Each check has a target that feeds it a bad input and passes only if the
check fails. ``make handoff-faults`` runs the first five of the
following table on the base grade's hand-off, and ``make
handoff-faults-1229`` runs all six on the grade's. Both were run on
release 1.4's hand-off in the release clone of a424e4b after its release
steps, and every target failed as it must at both grades (exit 0 of
both targets, 105 s and 127 s; Bayamo-DPD release 1.4.1 record). They
passed again on release 1.6's layouts (Bayamo-DPD release 1.6 record,
section 9) and on release 1.7's, in 516 s and 580 s (Bayamo-DPD release
1.7 record, section 3). The bad inputs are given in the
following table.

=========================  =====================================  ===========  =============================
Target                     Bad input                              Check        Seen to fail on release 1.4
=========================  =====================================  ===========  =============================
handoff-check-fault        ``s_axis_tx_tvalid`` 100 ps later in   section 3.3  both grades
                           func at SS
handoff-unclocked-fault    clock pin of the first flop of chain   section 3.3  both grades
                           0 left open
handoff-reader-fault       tx_clk's period 10% longer, then one   section 3.3  both grades
                           flavour left out of VTS
handoff-arcs-fault         late arcs of ``hrdata[19]`` 10%        section 4.5  both grades
                           faster in the top's SS view
handoff-arcs-link-fault    one flat session with the reader       section 4.5  both grades
                           fault's VTS
handoff-pins-fault         ``s_axis_tx_tvalid`` moved up the      section 5.3  the grade
                           west edge by 0.128 um (two tracks)
release-1.3.1-pins-fault   the same pin moved in a copy of the    section 5.4  base grade's abstract
                           base top's abstract
=========================  =====================================  ===========  =============================

The reader fault keeps RVT, since the constraints name an RVT driving
cell. It leaves out SLVT where SLVT is read and LVT at the base grade.
The failing lines of the grade's run were these::

  FAIL func_SS setup: -0.296 ps against sign-off's 49.532 ps (bound 2.0 ps)
  FAIL func_SS check_setup: 45 unclocked register/latch pins, 1 not of a listed spare ['u_shadow_tx.q[123]$_SDFFE_PP0P_/CLK']
  FAIL func_SS period tx_clk: 895.18 ps timed, sign-off's period_tx_clk_ns 0.8138
  FAIL func_SS cells: 3476 LVT, 25060 RVT, 0 SLVT linked, libraries read LVT RVT, 73 black boxes of which 66 not physical
  FAIL bayamo_dpd SS late clock to output: 117 pins, -83.63 to +6.01 ps (1 optimistic, 0 over 10.0 ps)
  FAIL bayamo_dpd shapes: 1 of 300 pins moved or reshaped (437 shapes compared) ['s_axis_tx_tvalid moved by (+0.000, +0.128) um']

``release-1.3.1-pins-fault`` ran as the last release step and failed on
the moved pin alone, on release 1.4's abstract and again on run TE9's in
the clone of 1dc1c69::

  FAIL bayamo_dpd shapes: 1 of 300 pins moved or reshaped (437 shapes compared) ['s_axis_tx_tvalid moved by (+0.000, +0.128) um']
  release-1.3.1-pins-fault: the moved pin fails, as it must

The outcomes of the earlier runs are given in the Bayamo-DPD release
notes, sections 1 to 4. The arcs check was also seen to fail a fast view
with the slow delays during release 1.2 (Bayamo-DPD release notes,
section 3).

9 Open points
=============

The following is not covered by these checks or stays open:

* Crosstalk is not analysed. The SPEF holds the coupling capacitance that
  the extraction gives, and the timer counts it to ground.
* The resolved SDC describes one layout. After a new layout both ``make
  handoff-views`` and a sign-off run of that layout are needed, and the
  comparison fails until the sign-off run matches.
* The Liberty comparison covers func mode, which the views are written
  in. Shift and capture read the same views and are not compared.
* The views leave out the exceptions that name -through or -to points.
  Their share of the differences in section 4.6 was not separated out.
* The guards were set from the residuals of earlier layouts (section
  4.2), and a new layout may need others, which the check of section 4.5
  then shows. On main's layouts the base grade's least margin is
  +0.10 ps (top, late clock-to-output at SS) and the grade's top comes
  within 1.73 ps of the 10 ps margin. The causes of the residuals that
  the top's early share and the check guards cover were not traced.
* The top's floorplan stage takes the branch's views stamp, which hashes
  the branch's finished layout, the views scripts and the branch's
  constraints. A change of the views scripts alone, a guard among them,
  therefore lays the whole top out again. In release 1.4 the raised
  guards did so (runs TE7 and TE8).
* The top's constraints apply their 5% cell derate to the branch's cell
  as well, so the top's sign-off counts the derate twice on the branch's
  delay arcs (section 4.4). The top's own views session and the check
  lift it. Its effect on sign-off was not measured on release 1.6's or
  main's layouts.
* The memories have a typical view only, timed at every corner with the
  SDC's 10% derate.
* The 1228.8 MHz grade's views take guards of their own, set on the
  grade's layouts of commit 37a382f. Only the top's check guard was set
  again since, to 5.0 ps on run QT10 (section 4.2), and the others were
  not derived again for release 1.6's or main's layouts.
* The grade's hand-off reads its spare lists from the grade's build
  folders, not from the committed copies ``doc/spares/LEVEL_1229_spares.txt``
  that ``make spare-lists`` writes, so the delivered lists carry no line
  of the copy rule.

10 Outline B
============

``bayamo_dpd_b`` is the base grade's top laid out in the SoC's second
slot, 1.2:1 (specification, section 9.4; integration notes,
section 10). ``make handoff`` includes ``make handoff-b``, which makes and
checks outline B's views as outline A's are made and checked, then
delivers them with the top's cell named ``bayamo_dpd_b``.

10.1 Made and checked as outline A's
------------------------------------

``handoff-b`` runs ``handoff-views`` and ``handoff-check`` of
``handoff.mk`` on outline B's layout (run OB7), its sign-off run
(``build/signoff/bayamo_dpd_b``), its spare list and its sign-off
configuration, with the base grade's branch (run F13), into
``build/handoff_b_checked``. The files there carry the module's name,
``bayamo_dpd``, so every session and check of sections 2 to 8 reads them
unchanged: the resolved SDC timed afresh against sign-off (section 3.3),
the Liberty views against flat timing in func at SS, TT and FF (section
4.5), and the LEF abstract against the GDS, the netlist, the DEF and the
feed points of ``signoff/bayamo_dpd_b.toml`` (section 5). The pin check
against the base grade (section 5.3) does not apply: outline B's pins are
its own.

Outline B's views take guards of their own (``flow(view_guard)`` in
``flow/bayamo_dpd/outline_b.tcl``). With outline A's guards on run OB2's
layout, the check found outline B's early clock-to-output arcs up to
1.48 ps optimistic at TT (the hclk outputs, with arrivals of 180 to
340 ps) while the tx_clk and orx_clk scan outputs, with arrivals of 450
to 660 ps, came up to 8.0 ps pessimistic at SS, and its setup arcs up to
0.24 ps optimistic at TT. A larger early share alone would have passed the 10 ps margin on the long
arcs, so outline B's views take 0.4% and 4.0 ps off every early delay arc
(``view_derate.py --early-guard-ps``) and 4.0 ps on the check tables,
against the 0.9% and 3.5 ps that outline A then took (section 4.2). On
run OB7's layout the check finds the top's early clock-to-output arcs
+1.29 to +8.45 ps and its setup arcs +0.06 to +2.36 ps from flat timing
(36 of 36 items), the resolved SDC equal to sign-off (102 of 102) and the
abstract consistent (27 of 27).

10.2 Delivered under the name bayamo_dpd_b
------------------------------------------

``scripts/handoff_rename.py write`` then copies every delivered file into
``build/handoff_b`` and renames the cell at the places that name it: the
LEF's ``MACRO``, ``FOREIGN`` and ``END`` lines, each Liberty view's
library (``bayamo_dpd_b_SS`` and so on) and cell, the netlist's top
module, the GDS's top cell (by KLayout), the SPEF's ``*DESIGN`` and each
resolved SDC's ``current_design``. The top's files take the name
``bayamo_dpd_b`` in place of ``bayamo_dpd``; the branch's files are copied
unchanged, so that one library can hold both outlines beside one
``dpd_branch``.

``scripts/handoff_rename.py check`` proves that each delivered file is
its checked source with the cell renamed and nothing else: a text file
must equal its source after the same substitution, byte for byte, with
at least the expected number of renamed places, and the GDS must hold
one top cell, ``bayamo_dpd_b``, the source's other cells by name, and the
same layout as the source's top cell (KLayout's layout comparison). A
delivered file with no checked source behind it fails too. On run OB7's
views the check passed 29 files. ``make handoff-rename-fault`` changes one
line of the delivered SS Liberty view and adds one shape to the
delivered GDS's top cell; the check must fail on both, and on run OB7's
views it did.

10.3 Open points of outline B
-----------------------------

* Outline B's guards were set from the residuals of one layout (OB2). On
  run OB7 the least margins are +0.06 ps (setup arc, SS, on
  ``hwdata[12]``) and +1.29 ps (early clock-to-output, TT), and the top's
  early clock-to-output arcs come within 1.55 ps of the 10 ps margin at
  SS.
* The rename check compares the delivered files with the checked ones; it
  does not time the renamed netlist and views again under the new name.
