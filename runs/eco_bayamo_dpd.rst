.. ---------------------------------------------------------------------------
.. eco_bayamo_dpd.rst : release 1.1 patch of the routed top
.. ---------------------------------------------------------------------------

=========================================
Bayamo-DPD top, release 1.1 patch record
=========================================

Release 1.1 changes the adaptation engine and the register block
(observation time-out, abort point in the update, STATUS.TIMEOUT, ID
revision 2) and mends the scan_en tree. The top is not laid out again:
run TE1 takes release 1.0's routed top, rebuilt from commit 3044c62, and
patches it. dpd_branch is release 1.0's, unchanged (run F7). Both runs
were made from commit e25c324 and end on SIGNOFF PASS.

.. image:: bayamo_dpd_patch.png
   :alt: the routed top with the patch's cells in red over release 1.0's cells in grey

1 Start
=======

``make release-1.0`` extracts commit 3044c62 into ``build/release_1_0``
and runs its own ``make gds-top`` there. The rebuilt DEFs of both levels
hash as release 1.0's did (``runs/release_1_0.sha256``, checked by
``make release-1.0-check``, which also holds this tree's branch DEF to
release 1.0's). The check's fault target, a hash list with one digit
changed, first passed a malformed line with a warning; the check now
reads the list strictly and the fault target fails as it must.

2 Patch
=======

2.1 Netlist
-----------

The changed RTL is synthesized with the flow's own script. Registers,
memories, blocks and ports keep their names between the two netlists,
gates do not, and synthesis restructures logic far from the change (a
trial change of the engine alone changed cell counts in the multipliers
and the transmit front end). ``scripts/eco_patch.py`` therefore compares
every endpoint (a data pin of a register, memory or block, or an output
port) by its function of the leaves, in bit-parallel random simulation
with dense, even and sparse draws. A changed endpoint is cut from its old
cone and driven by a copy of its new cone, in which a net whose function
a standing gate of the layout already gives is taken from that gate.

The patch is then applied to release 1.0's netlist and proved against
the new one, register by register, by the equivalence checker. In round
one the proof found 91 endpoints that the simulation had passed as
unchanged: the ID word (bits 0 and 1), STATUS bit 12 and 88 registers
whose change needs many leaves at once (the theta snapshots, the step
counter, the engine's start pulses, the observation capture's word and
data registers). Those endpoints are forced, with their cones copied
whole, and round two proves the patch. The figures are given in the
following table.

=====================================  ========
Figure                                 Value
=====================================  ========
Endpoints, release 1.0 / 1.1           5,556 / 5,569
Endpoints changed or new               621
Forced by the proof                    91
Gates copied                           1,139
Nets taken from standing gates         948
Registers added                        13
Registers removed                      0
Proof rounds                           2
=====================================  ========

2.2 Layout
----------

``flow/common/patch.tcl`` reads release 1.0's final database, takes the
fill out and opens an incremental global route. It creates the gates and
registers under their own names (new names escaped as the netlist's
were), connects them, moves each changed endpoint to its new source and
sweeps every gate, buffer and tie left without loads, starting from the
drivers of the nets that lost a load. New cells start at the centre of
the placed pins that they share nets with and are legalized with every
standing cell locked. Each new register joins the clock leaf net and the
scan_en net of the nearest register of its clock, and follows that
register in its chain, so the chains stay 16. Only the nets whose pins
changed lose their wires and are routed again. The mode repairs of
release 1.0's flow then run on the patched database (shift, capture,
func, each cell that stands locked), and the finish stage fills and
checks it.

The patch also mends the scan_en tree. The own scan_en timing check
(constraints notes, section 6) found the rise after capture reaching the
nearest SE pins up to 1,025 ps before the last capture pulse at SS: both
controllers' synchronizers hung at the far end of a chain of 19 buffers,
about 1.1 ns from the port, so the pulses came late, while the nearest SE
pins were 125 ps from it. The synchronizers now take scan_en from a
buffer of their own beside the port buffer, and six buffers ahead of the
SE tree delay every SE pin by about 180 ps at SS. The new cells are
marked do-not-touch.

The patch stage's figures are given in the following table.

=====================================  ========
Figure                                 Value
=====================================  ========
Cells added by the patch               1,159
Cells swept                            989
Nets routed again by the patch         2,645
Router markers after the patch         0
Shift repair: buffers, hold buffers    106, 25
Wall time of the patch stage           8 s
Whole top from release 1.0's database  about 3 minutes
=====================================  ========

Two faults of the first patches were found by sign-off and mended. New
registers named with bare brackets read as bus bits in the DEF, which
left 37 nets open to sign-off's extraction (parasitics failed); the
names are escaped now. And the simulation alone missed the ID word,
which the final netlist's workload run showed (ID read 0x42440001); the
proof round was added for that.

3 Sign-off
==========

3.1 Frozen items and bounds
---------------------------

The top's configuration freezes ports, pins, pin order and outline
against release 1.0's DEF, and bounds the patch before the run: no cell
may move, since every standing cell is locked in every session, and at
most 5,434 nets may be routed again, three for each added gate (two
inputs and its output) and two for each swept one. The branch's
configuration freezes every item against release 1.0's branch.

Sign-off's frozen check passed at both levels, with the figures given in
the following table.

=====================  ==========  ============  ===========
Figure                 Top (TE1)   Bound         Branch (F7)
=====================  ==========  ============  ===========
cells_added            1,290       none          0
cells_removed          989         none          0
cells_resized          0           none          0
cells_moved            0           0             0
nets_rerouted          3,894       5,434         0
Items kept             4 of 4      .             22 of 22
=====================  ==========  ============  ===========

The top's added cells are the patch's 1,159 and 131 buffers of the mode
repairs. Sign-off counts 3,894 nets rerouted against the patch's own
2,645, since it also counts the nets of the repair buffers and the nets
whose wiring the router moved around the new ones. The branch's start
is release 1.0's branch DEF as OpenROAD writes it again: sign-off refuses
a start that is byte for byte the final layout, which an unchanged block
is. Blockages lose their EXCEPTPGNET flag on the way, which no frozen
item compares.

3.2 Results
-----------

The last lines of both runs are:

::

  SIGNOFF PASS dpd_branch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bayamo_dpd: 30 passed; not applicable: antenna, rebuilt, faults, record

Record reads not applicable because both runs wrote ``runs/signoff.csv``
(``--record``). The top's figures against release 1.0's are given in the
following table. Slack is the worst over func, shift and capture at SS,
TT and FF.

==============================  ================  ================
Figure                          1.0 (TF5)         1.1 (TE1)
==============================  ================  ================
Setup slack                     +82.3 ps          +40.6 ps
Hold slack                      +11.7 ps          +13.7 ps
Static IR drop, VDD / VSS       1.57% / 1.45%     1.57% / 1.45%
Port skew, worst                4.4 ps            4.9 ps
Power at the workload, SS       77.5 mW           77.5 mW
Cell area                       4,342.2 um2       4,367.0 um2
Wire length                     155,597 um        163,065 um
Placed cells                    30,569            30,870
Registers                       4,330             4,343
Logic cells of all levels       47,869            47,912
Die area                        19,450.1 um2      19,450.1 um2
Mutants, all and control        29/30, 19/20      30/30, 18/20
Coverage, lines and branches    98.8%, 96.5%      98.8%, 96.6%
==============================  ================  ================

The worst setup path is release 1.0's sum accumulation of the alignment
unit (``u_align.x_env_7[1]`` to ``u_align.sums[10][15]``, +40.6 ps at SS
in func), which now ends on three copied gates that take the clear of
the new abort point. It was +140.9 ps on the orx_clk tree in release
1.0; the tx_clk tree's worst path is unchanged. The mode repairs left it
alone, as it meets timing, and no setup margin was asked of them.

4 Clocks, chains and scan_en
============================

The clock figures at SS by mode and tree, from ``make measure-top``, are
given in the following table, in ps.

=======  ==============  =====================  ===============  =====================
Mode     tx_clk tree     Insertion, skew        orx_clk tree     Insertion, skew
=======  ==============  =====================  ===============  =====================
func     tx_clk_occ      321.0, 22.5 (320.9)    orx_clk_occ      298.2, 25.6 (297.7)
shift    scan_clk_tx     276.7, 22.5 (276.7)    scan_clk_orx     260.8, 25.7 (260.5)
capture  tx_clk_occ      321.0, 22.5 (320.9)    orx_clk_occ      298.2, 25.6 (297.7)
=======  ==============  =====================  ===============  =====================

Release 1.0's insertion is in parentheses. The orx_clk tree takes 3,261
clock pins against 3,249, the hclk tree 617 against 616. The chains stay
16 with 503 to 514 flops (2.2% spread), chain 12 and 13 taking the
engine's new flops and chain 15 the register block's, and the chain check
finds every SE pin on scan_en through buffers. The flush of the regenerated
chain file passes on all 16 chains. The own scan_en timing check passes
108 of 108 items on the patched layout: the rise after capture now
reaches the SE pins at least +143.1 ps (SS) and +67.8 ps (FF) after the
last capture pulse, flat over both levels. The SLVT share stays 0%.

5 Not checked
=============

* The simulation's verdict of "unchanged" rests on the proof round; a
  difference that neither the proof nor sign-off's equivalence check
  sees would need a flaw in both.
* The patch's placement targets are centroids of connected pins. No
  timing-driven placement of the new cells was tried.
* TT was not run by the scan_en timing check.
