.. ---------------------------------------------------------------------------
.. runs.rst : table of the implementation runs of Bayamo-DPD
.. ---------------------------------------------------------------------------

====================
Bayamo-DPD runs
====================

Each run that decided something has a record beside this file. The runs
are listed in the following table. WNS and TNS are setup at SS on the
worst tree clock, hold is the worst at FF, both with ideal clocks. Area is
that of the standard cells after the stage, memories and branches aside.

====  ==========  ==========================  =========  ======  ===  ========  ========  ==========  ========
Run   Level       Stage, change               Reached    WNS ps  TNS  Hold ps   Overflow  DRC         Area um2
====  ==========  ==========================  =========  ======  ===  ========  ========  ==========  ========
S1    dpd_branch  trial synthesis             synthesis  +1                                           1,784
S2    bayamo_dpd  trial, clock roots kept     synthesis  -151                                         3,279
S3    bayamo_dpd  clock roots flattened       synthesis  +5                                           3,270
P1    dpd_branch  placement                   placement  +47.4   0    -14.3     0.099     not routed  1,974
P2    bayamo_dpd  placer repair in spread     placement  +132.2  0    not kept  0.099     not routed  4,276
P3    bayamo_dpd  repair after placement      placement  +94.9   0    not kept  0.100     not routed  3,852
P4    bayamo_dpd  final floorplan             placement  +124.4  0    -11.8     0.100     not routed  3,848
S4    bayamo_dpd  final run, later RTL        synthesis  +1                                           3,271
P5    bayamo_dpd  final run, later RTL        placement  +80.1   0    -13.7     0.099     not routed  3,849
====  ==========  ==========================  =========  ======  ===  ========  ========  ==========  ========

S1 to S4 are in ``synth_trial.rst``, P1 in ``place_dpd_branch.rst``, and
P2 to P5 in ``place_bayamo_dpd.rst``. P5 and S4 read RTL edited after P4. Synthesis slack is the estimate of
the layout. Every placed run passed the legality check and
``scripts/check_floorplan.py``, but for P2 and P3, whose floorplan failed
the utilization, tx_clk pin and main master facing checks.
