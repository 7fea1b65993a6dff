.. ---------------------------------------------------------------------------
.. runs.rst : table of the implementation runs of Bayamo-DPD
.. ---------------------------------------------------------------------------

====================
Bayamo-DPD runs
====================

Each run that decided something has a record beside this file. The runs
are listed in the following table. For placed runs WNS and TNS are setup
at SS on the worst tree clock and hold is the worst at FF, with ideal
clocks. For routed runs they are sign-off's worst over every mode and
corner, with propagated trees. Area is that of the standard cells after
the stage, memories and branches aside.

====  ==========  ===========================  =========  ======  ===  ========  ========  ==========  ========
Run   Level       Stage, change                Reached    WNS ps  TNS  Hold ps   Overflow  DRC         Area um2
====  ==========  ===========================  =========  ======  ===  ========  ========  ==========  ========
S1    dpd_branch  trial synthesis              synthesis  +1                                           1,784
S2    bayamo_dpd  trial, clock roots kept      synthesis  -151                                         3,279
S3    bayamo_dpd  clock roots flattened        synthesis  +5                                           3,270
P1    dpd_branch  placement                    placement  +47.4   0    -14.3     0.099     not routed  1,974
P2    bayamo_dpd  placer repair in spread      placement  +132.2  0    not kept  0.099     not routed  4,276
P3    bayamo_dpd  repair after placement       placement  +94.9   0    not kept  0.100     not routed  3,852
P4    bayamo_dpd  final floorplan              placement  +124.4  0    -11.8     0.100     not routed  3,848
S4    bayamo_dpd  final run, later RTL         synthesis  +1                                           3,271
P5    bayamo_dpd  final run, later RTL         placement  +80.1   0    -13.7     0.099     not routed  3,849
R1    dpd_branch  tables off the M4 tracks     groute                            0         DRT-0073
R2    dpd_branch  tables on track              route      +18.3   0    +9.9      0         395         1,993
F1    dpd_branch  channel 5.032 um             sign-off   +23.6   0    +8.5      0         0           2,144
F2    dpd_branch  tree balance, repairs        sign-off   +24.8   0    +11.0     0         34          2,085
                  by mode
F3    dpd_branch  pin strips, SPEF handed on   sign-off   +23.2   0    +9.9      0         0           2,076
F4    dpd_branch  scan_en repaired in every    sign-off   +23.2   0    +9.9      0         0           2,076
                  stage
F5    dpd_branch  scan ports on their chain's  sign-off   +24.9   0    +11.4     0         0           2,077
                  clocks, scan_en tree sized
                  with its port free
T1    bayamo_dpd  branches flush to the edge   groute                            GRT-1285
T2    bayamo_dpd  edge channel, M4 pins        slack      +56.7   -    -29.8     0         0
T3    bayamo_dpd  repairs by mode              slack      +59.1   0    +12.6     0         0
TF1   bayamo_dpd  first whole run              sign-off   +70.5   0    +13.3     0         0           4,424
TF2   bayamo_dpd  GDS paths, M7 at 5.4 um,     sign-off   +59.5   0    +13.9     0         0           4,348
                  M5 over memories
TF3   bayamo_dpd  chain ends off crossings     sign-off   +34.7   0    +14.3     0         0           4,381
TF4   bayamo_dpd  scan ports on their chain's  sign-off   +70.3   0    +13.6     0         0           4,433
                  clocks, scan_en tree, M7 at
                  2.7 um, feed points on
                  every strap
F6    dpd_branch  shift at 10 ns, gate         sign-off   +30.0   0    +9.6      0         0           2,073
                  inputs timed apart
TF5   bayamo_dpd  scan_clk leg on a BUFx16f,   sign-off   +82.3   0    +11.7     0         0           4,342
                  shift hold cut into D pins,
                  gate inputs timed apart
F7    dpd_branch  release 1.0's layout, 1.1    sign-off   +30.0   0    +9.6      0         0           2,073
                  RTL in the bench, frozen
TE1   bayamo_dpd  release 1.1 patch of         sign-off   +40.6   0    +13.7     0         0           4,367
                  release 1.0's routed top,
                  scan_en tree mended
F8    dpd_branch  release 1.1's layout with    sign-off   +30.0   0    +9.6      0         0           2,117
                  20 spare clusters
TE2   bayamo_dpd  release 1.1's layout with    sign-off   +40.6   0    +13.7     0         0           4,470
                  46 spare clusters
ET1   bayamo_dpd  ECO trial on TE2's spares:   sign-off   +40.6   0    +13.7     0         0           4,470
                  9 spares, no cell added
F9    dpd_branch  release 1.2's layout at      sign-off   +30.0   0    +9.6      0         0           2,117
                  HEAD, rebuilt
TE3   bayamo_dpd  release 1.2's layout at      sign-off   +40.6   0    +13.7     0         0           4,470
                  HEAD, rebuilt
QS1   dpd_b_1229  grade, LVT and RVT, medium   synthesis  +5                                           2,464
QS2   dpd_b_1229  with SLVT, medium            synthesis  +2                                           2,390
QS3   dpd_b_1229  with SLVT, high effort       synthesis  +4                                           2,352
QS4   top_1229    LVT and RVT, medium          synthesis  +2                                           5,580
QS5   top_1229    with SLVT, medium            synthesis  +4                                           5,548
QS6   top_1229    with SLVT, high effort       synthesis  +3                                           5,540
QP1   dpd_b_1229  trial placement of QS2       placement  +30.4   0                        not routed
QP2   top_1229    trial placement of QS5       placement  +99.8   0                        not routed
QP3   dpd_b_1229  QS3 with spares              placement  +29.5   0                        not routed
QP4   top_1229    QS6 with spares              placement  +22.0   0                        not routed
QF1   dpd_b_1229  first whole run              sign-off   +18.1   0    +6.7      0         0           2,141
QT1   top_1229    first whole run              sign-off   +58.6   0    +10.0     0         0           4,416
QF2   dpd_b_1229  views' own guards, recorded  sign-off   +18.1   0    +6.7      0         0           2,141
QT3   top_1229    against QF2's views,         sign-off   +95.1   0    +12.1     0         0           4,432
                  recorded (OPEN)
ET4   top_1229    ECO trial on QT3's spares,   trial      +417.7  0    +15.7     0         0
                  touched paths only
F10   dpd_branch  corrected tx_clk reset       sign-off   +30.0   0    +9.6      0         0           2,117
                  check, at HEAD
TE4   bayamo_dpd  corrected tx_clk reset       sign-off   +40.6   0    +13.7     0         0           4,470
                  check, at HEAD
QF3   dpd_b_1229  corrected tx_clk reset       sign-off   +18.1   0    +6.7      0         0           2,141
                  check, at HEAD
QT4   top_1229    corrected tx_clk reset       sign-off   +95.1   0    +12.1     0         0           4,432
                  check, recorded
F11   dpd_branch  clock gates, made afresh     sign-off   +21.0   0    +10.8     0         0           2,153
                  (release 1.4), recorded
TE5   bayamo_dpd  clock gates, made afresh     sign-off   +93.1   0    +13.1     0         0           4,411
                  (release 1.4), recorded
QF4   dpd_b_1229  clock gates, made afresh     sign-off   +23.6   0    +10.0     0         0           2,159
                  (release 1.4), recorded
QT5   top_1229    clock gates, made afresh     sign-off   +80.2   0    +9.0      0         0           4,379
                  (release 1.4), recorded
F12   dpd_branch  banks without hold muxes,    sign-off   +16.6   0    +8.5      0         0           2,118
                  one leaf delay, recorded   
TE6   bayamo_dpd  banks without hold muxes,    sign-off   +83.5   0    +12.4     0         0           4,443
                  one leaf delay, recorded   
QF5   dpd_b_1229  banks without hold muxes,    sign-off   +18.7   0    +10.4     0         0           2,131
                  one leaf delay, recorded   
QT6   top_1229    banks without hold muxes,    sign-off   +49.5   0    +11.9     0         0           4,389
                  one leaf delay, recorded   
TE7   bayamo_dpd  on the branch's views with   sign-off   +99.3   0    +10.0     0         0           4,417
                  higher guards, withdrawn
ET5   bayamo_dpd  ECO trial on TE6's spares,   sign-off   +83.4   0    +12.4     0         0           4,443
                  recorded, not released
TE8   bayamo_dpd  TE7 with an RVT BUFx2 at     sign-off   +99.3   0    +10.0     0         0           4,417
                  the branch orx_clk pins,
                  recorded
ET6   bayamo_dpd  ECO trial on TE8's spares,   sign-off   +99.4   0    +10.0     0         0           4,417
                  recorded, not released
OB1   top_b       outline B, observation       route      +14.4   0              0         0
                  capture in the north band
OB2   top_b       outline B, observation       sign-off   +38.1   0    +8.5      0         0           4,564
                  capture in the north-west,
                  recorded
OB3   top_b       OB2 with the engine in a     groute                            GRT-0116
                  placement region
OB4   top_b       OB3 with the input stage     groute                            GRT-0116
                  and transmit capture in it
F13   dpd_branch  repaired RTL, recorded       sign-off   +33.9   0    +7.5      0         0           2,113
TE9   bayamo_dpd  repaired RTL, recorded       sign-off   +84.3   0    +12.9     0         0           4,447
QF6   dpd_b_1229  repaired RTL; shift spread   sign-off   +22.6   0    +9.6      0         0
                  26.5 ps, withdrawn
QT7   top_1229    repaired RTL on QF6,         sign-off   +79.0   0    +12.0     0         0
                  withdrawn
QF7   dpd_b_1229  balance step 16 ps,          sign-off   +19.6   0    +12.2     0         0           2,118
                  withdrawn
QT8   top_1229    on QF7; port spread          sign-off   +119.3  0    +12.5     0         0           4,381
                  33.9 ps, withdrawn
QX1   top_1229    QT8 with a BUFx2 or BUFx12f  final
                  at the branch orx_clk pins
QF8   dpd_b_1229  LVT BUFx4f root buffer,      sign-off   +21.9   0    +9.9      0         0           2,135
                  recorded
QT9   top_1229    on QF8, recorded             sign-off   +114.1  0    +12.0     0         0           4,353
OB5   top_b       repaired RTL; scan_en at     sign-off   +52.4   0    +12.8     0         0           4,586
                  the branch pins -18.1 ps,
                  withdrawn
OB6   top_b       four delay buffers at the    sign-off   +63.0   0    +13.1     0         0           4,595
                  branch scan_en pins,
                  recorded
TE10  bayamo_dpd  register block repair;       slack      +78.1   0    +12.2     0         0
                  port spread 25.5 ps,
                  withdrawn
TE11  bayamo_dpd  LVT BUFx2 at the branch      sign-off   +78.1   0    +12.2     0         0           4,468
                  orx_clk pins, recorded
QT10  top_1229    register block repair,       sign-off   +35.8   0    +12.4     0         0           4,395
                  recorded
OB7   top_b       register block repair,       sign-off   +95.6   0    +12.4     0         0           4,518
                  recorded
====  ==========  ===========================  =========  ======  ===  ========  ========  ==========  ========

S1 to S4 are in ``synth_trial.rst``, P1 in ``place_dpd_branch.rst``,
P2 to P5 in ``place_bayamo_dpd.rst``, R1 to F6 in ``route_dpd_branch.rst``
and T1 to TF5 in ``route_bayamo_dpd.rst``. F5 and TF4 were made from
commit 41a73d3. F6 and TF5 were made from commit 9dc7458, end on SIGNOFF
PASS and wrote ``signoff.csv``. The release runs of 1.0 (commit 3044c62,
the same layout) are in ``release_1_0.rst``. F7 and TE1 were made from
commit e25c324, end on SIGNOFF PASS and wrote ``signoff.csv``; TE1 is
the functional patch of release 1.0's top, recorded in
``eco_bayamo_dpd.rst``, and F7 judges release 1.0's branch again with
the release 1.1 RTL in its bench. F8 and TE2 were made from commit
3b7b255, end on SIGNOFF PASS and wrote ``signoff.csv``; they add spare
cells to release 1.1's layouts of both levels, recorded in
``spares_1_2.rst``. ET1 lays the ECO trial of ``eco/trial`` onto TE2's
spares with the metal-only stage, ends on SIGNOFF PASS under its own
configuration and wrote ``signoff.csv``; it is recorded in
``eco_trial.rst`` and is not released. The routed runs' DRC counts
the router's and sign-off's markers. F9 and TE3 sign off release 1.2's
layouts, rebuilt at commit 10bcd84, again beside the 1228.8 MHz grade;
both end on SIGNOFF PASS. The Q runs are the grade's (``dpd_b_1229`` is
dpd_branch_1229, ``top_1229`` bayamo_dpd_1229), recorded in
``grade_1229.rst``: QS and QP at commits fd16453 to 946d223 (QP2 on
QP1's branch views), QF1 at 326a7dc, QT1 at 37a382f, QF2 and QT3 at
d878f34, which end on SIGNOFF PASS and SIGNOFF OPEN and wrote
``signoff.csv``. QT1 failed on the pending reset_tx run's gatesim items,
then unlisted, and on its branch report, not yet recorded; QT2, at the
same commit as QT3, was spoilt by a second sign-off of the branch
started while it ran and is not used. ET2 to ET4 are the metal-only
trial on the grade (``eco_trial_1229.rst``); ET4's figures are the
touched paths' own, and its sign-off was not run. F10, TE4, QF3 and QT4
were made from commit 2a23857 with the corrected tx_clk reset check of
release 1.3.1, on the layouts of F8, TE2, QF2 and QT3, and all four end
on SIGNOFF PASS (30, 31, 28 and 29 items); QT4 wrote ``signoff.csv``,
whose figures it left unchanged. F11, TE5, QF4 and QT5 are release 1.4's
layouts with the clock gates, made afresh at both grades from commit
6adb9e3 and recorded (``power_1_4.rst``); all four end on SIGNOFF PASS
(28, 29, 28 and 29 items) with their power goals. F12, TE6, QF5 and
QT6 were made from commit 8583ff8 (F12, QF5 and QT6 are release 1.4's
runs of record, and TE8 below replaced TE6): the gated
banks without their hold multiplexers, one leaf delay at most and a
BUFx2 at the base top's branch orx_clk pins; all four end on SIGNOFF
PASS (28, 29, 28 and 29 items) with their power goals and wrote
``signoff.csv``. TE7, from commit 52319f7, is the base top laid out
again on the branch's views with the guards that the hand-off check
asked for on release 1.4's layouts (0.5 ps more on setup and hold, 0.9%
off the top's early arcs); it ends on SIGNOFF PASS (29 items) with its
power goal (58.005 mW) and wrote ``signoff.csv``, but the clock-tree
trial on its tree database put the orx_clk port registers 25.7 ps from
their mean at SS (bar 25 ps), so it was withdrawn: the branch's views
went back to their guard, the hand-off guards its own copy of them, the
top laid out again gave TE6's DEF byte for byte, and ``signoff.csv``
holds TE6's figures again. ET5 lays the trial of ``eco/trial`` onto
TE6's spares with the metal-only stage (9 spares, 34 nets) and ends on
SIGNOFF PASS (30 items) under its own configuration, from commit e8ba2b2;
it wrote ``signoff.csv`` in place of ET1's figures and is not released. TE8, from the
tree of commit 8121721, is the base top on the branch's views with the
raised guards and one RVT BUFx2 at each branch's orx_clk pin; it ends on
SIGNOFF PASS (29 items, 58.004 mW), every own check of the base grade
passes, it wrote ``signoff.csv`` and is the base top's run of record in
place of TE6. ET6 is the trial again on TE8's spares (9 spares, 32 nets),
SIGNOFF PASS with 30 items, recorded in place of ET5. The OB runs are
outline B's (``top_b`` is bayamo_dpd_b, on outline A's netlist and F12's
branch), recorded in ``release_1_5.rst``: OB1's slack is that of global
route after repair, and its detailed route ended with no violation; OB2,
from commit c0f6acf, ends on SIGNOFF PASS (29 items) with its power goal
and wrote ``signoff.csv``; OB3 and OB4 stopped in global route on
overflow. The runs from F13 on are release 1.6's, laid out from the
repaired RTL and recorded in ``release_1_6.rst``: F13, TE9 and OB5 from
commit 5aedd3e, which QF6 and QT7 share; each ends on SIGNOFF PASS with
its power goal and wrote ``signoff.csv``. QF6 failed its clock
measurement (shift port spread 26.5 ps) and OB5 its scan_en timing at the
branch pins (-18.1 ps at FF), so both and QT7 were withdrawn. QF7 and
QT8 (d01ec4d) took QF6's root buffer away; QT8's port spread was 33.9 ps,
and QX1, QT8 with a buffer at the branches' orx_clk pins, was judged at
its clock measurement alone (100 and 51 ps) and not kept. QF8 and QT9
(855212f) and OB6 (b2f0044) are release 1.6's runs of record, with F13
and TE9. TE10, TE11, QT10 and OB7 are main's runs after release 1.6,
recorded in ``hclk_repair.rst``; TE11, QT10 and OB7, with F13 and QF8,
wrote ``signoff.csv``. P5 and S4 read RTL edited after P4. Synthesis slack is the estimate of
the layout. Every placed run passed the legality check and
``scripts/check_floorplan.py``, but for P2 and P3, whose floorplan failed
the utilization, tx_clk pin and main master facing checks.
