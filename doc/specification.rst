==========================================
Bayamo-DPD trap and thermal compensator
==========================================

Bayamo-DPD predistorts the transmit samples of one GaN Doherty amplifier
chain for charge trapping and self-heating. It takes one complex sample per
tx_clk cycle from the crest-factor reducer, forms the squared envelope, and
drives two corrected streams, main and peaking, to the interpolators. Each
branch keeps its own trap state, thermal state and coefficient tables. An
adaptation engine on orx_clk captures 256 transmitted samples and the
matching observation, aligns them, updates both branches' master
coefficient copies by gradient descent and publishes them to the datapath.
Registers are on AHB-Lite at hclk.

The block is built in ASAP7 for a 1105.92 MHz sample clock. Ports and
registers are specified in the interface document (Bayamo-DPD interface,
sections 1 to 6). The following sections give the architecture and every
number that the reference model and the testbench need.

The RTL was frozen at commit e6c3073 for release 1.0. Release 1.1 lifts
the freeze for the adaptation engine and the register block only, for
reasons R-a, R-b and R-c of the Bayamo-DPD design review (section 1): an
adapt command whose observation stops stayed busy until a reset, a tx_clk
reset during an update could leave a bin of a master copy partly updated,
and this specification gave two outcomes for a command that reaches the
engine just after a tx_clk reset. Any other change to the RTL still needs
a reason from a report, a review or a failing test.

Release 1.4 changes the RTL for its power goals. It adds clock gates to
the memories' clock pins and to the registers of the thermal tracker and
the table write port that load rarely (section 4.5), and no port behaves
differently in any cycle. The ID register keeps the value of release 1.1.

1 Overview
==========

1.1 Levels and units
--------------------

The design has two levels. ``bayamo_dpd`` is the top. ``dpd_branch`` is a
hardened partition that the top places twice, as ``u_branch_main`` and
``u_branch_peak``. The peaking copy is mirrored about the x axis. No
instance overrides a parameter.

The units and their clocks are listed in the following table.

=================================  ==========  ===============================
Unit                               Level       Clock
=================================  ==========  ===============================
Input stage, envelope unit         top         tx_clk
Sample delay line, capture writer  top         tx_clk
Bank control, shadow receivers     top         tx_clk, orx_clk
Clock controllers, hclk root       top         tx_clk, orx_clk, hclk, scan_clk
Reset synchronizers                top         each domain
Register block, crossings          top         hclk
Observation capture, alignment     top         orx_clk
Adaptation engine, master copies   top         orx_clk
Table read, gain and product       dpd_branch  tx_clk
Trap estimator, thermal tracker    dpd_branch  tx_clk
Table write port                   dpd_branch  orx_clk
=================================  ==========  ===============================

1.2 Sizing parameter
--------------------

The coefficient width COEF_W is a constant of the package ``bayamo_pkg``.
It may lie in 12 to 18. The slope and thermal fields have the width
DW = min(COEF_W, 32 - COEF_W), so four fields fit a 64-bit word. COEF_W
is 16.

2 Number formats
================

All arithmetic is two's complement unless a field is called unsigned. The
formats are given in the following table. Q(m.n) has m integer bits,
including the sign, and n fraction bits.

==================  ==========  ==============  ===================================
Quantity            Width       Format          Meaning
==================  ==========  ==============  ===================================
x, y (I and Q)      16          Q(1.15)         Sample, full scale 1.0
e                   33          unsigned        I^2 + Q^2 of the input register
e18                 18          unsigned        min(e >> ENV_SHIFT, 2^18 - 1)
bin                 6           unsigned        e18[17:12]
frac                12          unsigned        e18[11:0], fraction of a bin
p                   16          unsigned        e18[17:2], group peak
T (trap state)      16          unsigned        T / 2^16 of full scale
T accumulator       34          unsigned        T in bits 33:18, 18 fraction bits
Theta               16          unsigned        Theta / 2^16
Theta accumulator   32          unsigned        Theta in bits 31:16
G, S_T              COEF_W      Q(2.COEF_W-2)   1.0 is 2^(COEF_W-2)
dG, S_Theta         DW          same LSB as G   slope per bin, thermal sensitivity
g                   COEF_W      Q(2.COEF_W-2)   gain applied to the sample
Master coefficient  32          Q(2.30)         1.0 is 2^30
ALPHA_C, ALPHA_E    18          unsigned        rate a / 2^18
BETA                16          unsigned        rate b / 2^16
G_OBS (I and Q)     16          Q(2.14)         observation gain, 1.0 is 16384
==================  ==========  ==============  ===================================

In the formulas below, ``>>`` on a signed value is an arithmetic shift,
which rounds toward minus infinity. ``round_n(v)`` is ``(v + 2^(n-1)) >> n``.
``sat_w(v)`` clamps v to the range of a signed w-bit number, and
``usat_w(v)`` to 0 to 2^w - 1.

3 Transmit datapath
===================

3.1 Pipeline
------------

The datapath has a fixed latency of 14 tx_clk cycles on both branches. A
sample presented on the input port before rising edge k leaves the output
registers at edge k + 13, so the sink samples it at edge k + 14. The stages
are counted from the input register, as given in the following table.

======  ======  ==========================================================
Stage   Level   Work
======  ======  ==========================================================
1       top     Input register. x1 = tdata if tvalid, else 0; v1 = tvalid
2, 3    top     e = I^2 + Q^2, two squarers and an adder, 33 bits
4       top     e18, bank and table-use flags, group phase
5       branch  Boundary register; table address {bank, bin}
6       branch  Table read (both tables)
7       branch  Read-data register
8, 9    branch  Six real products: frac x dG, T x S_T, Theta x S_Theta
10      branch  Gain sum, rounding and saturation to COEF_W
11, 12  branch  Complex product x g
13      branch  Rounding and saturation to 16 bits
14      branch  Output register
======  ======  ==========================================================

A product wider than 12 by 12 bits takes two stages, with its partial
products in carry-save form at the stage boundary. The sample x travels
beside the gain in a delay line, so it meets g at stage 11. A valid flag
travels with every sample. An invalid sample has x = 0 and so envelope 0,
and its outputs are tvalid = 0 and tdata = 0.

3.2 Envelope and bin
--------------------

Stage 3 holds e = I^2 + Q^2, in 0 to 2^31. Stage 4 forms
e18 = usat_18(e >> ENV_SHIFT), with ENV_SHIFT from 0 to 15. The bin is
e18[17:12] and the fraction e18[11:0].

3.3 Gain
--------

Stage 7 holds the gain word and the sensitivity word of the sample's bin
(section 6.2). The sample uses the trap state T and thermal state Theta that
its branch's registers hold in the cycle in which the sample is in the
stage-7 register. Stage 10 forms, for each of I and Q,

    s = (G << 16) + ((frac * dG) << 4) + T * S_T + Theta * S_Theta

    g = sat_COEF_W(round_16(s))

s is a COEF_W + 18 bit number, so the sum of the four terms never wraps
(finding R4 of the design review). When the sample's table-use flag is
clear, g_I = 2^(COEF_W-2) and g_Q = 0, exactly 1.0.

3.4 Complex product and output
------------------------------

Stages 11 to 13 form

    y_I = sat_16(round_(COEF_W-2)(x_I g_I - x_Q g_Q))

    y_Q = sat_16(round_(COEF_W-2)(x_I g_Q + x_Q g_I))

With g = 1.0, y = x exactly. Stage 14 registers y and the valid flag.
Both branches compute the same formulas from their own tables and states.

3.5 Groups and the trap estimator
---------------------------------

Samples form groups of four. After each reset of tx_clk logic, the first
valid sample at stage 5 starts group phase 0, and the phase then advances
by one every cycle, valid sample or not. The group's peak is
p = max(e18[17:2]) over its four samples.

At the end of each group the loop of four registers updates the trap
state. With T = A[33:18], where A is the 34-bit accumulator:

    d = p - T                                      (17 bits, signed)

    a = ALPHA_C if p > T, else ALPHA_E             (capture, emission)

    A <- A + a * d

The registers of the loop are written at four successive edges. Let the
group's last sample be in the stage-5 register in cycle c, the cycle that
follows edge c. Then p is registered at edge c + 1, d and the capture
flag at c + 2, a at c + 3, the product a * d at c + 4 and A at c + 5. The
next group's d, at c + 6, reads the new A. The loop therefore runs once per
group and never stalls.

The accumulator keeps 18 bits below the LSB of T, so slow emission rates
still decay: with ALPHA_E = 1 (2^-18) and p = 0, T falls to exactly 0. The
sum can neither go below zero nor above 2^34 - 1, because a < 2^18 and p
is below 2^16, so no saturation is needed. T is on the scale of p (finding
R1), and the datapath's product T S_T and the engine's T u use that binary
point.

3.6 Thermal tracker
-------------------

Each sample at stage 5 gives a dissipation estimate

    d = usat_16((c1 * e18 + c2 * max(e18 - E_TH, 0)) >> 10)

with c1 and c2 unsigned 8-bit. After the first valid sample, windows of
2^D cycles follow one another without gaps, the first one starting with that
sample, with D from 6 to 14 (a programmed value outside that range is
clamped). Each window sums d over its samples, and at its end

    mean = sum >> D

    Theta_acc <- Theta_acc + b * (mean - Theta)       with Theta = Theta_acc[31:16]

Each window keeps the D with which it started, for its end and its mean,
so that a new D takes effect from the next window. A window starts with
the D of the shadow at the edge before its first sample.

The update is computed by ordinary single-cycle pipeline stages. Let the
window's last sample be in the stage-5 register in cycle c. Then its d is
registered at edge c + 2, the window's sum is complete at c + 3, mean - Theta
is registered at c + 4, the product at c + 5, and Theta_acc is written at
edge c + 6. The state holds until the next update. Theta_acc cannot leave
its range, for the reason given for the trap accumulator.

4 Clocks, modes and test
========================

4.1 Clocks
----------

The clocks are given in the following table.

==========  ============  ==========================================
Clock       Frequency     Source
==========  ============  ==========================================
tx_clk      1105.92 MHz   SoC clock generator, west edge
orx_clk     552.96 MHz    Observation link, south edge
hclk        400 MHz       Fabric, north edge
scan_clk    100 MHz       Chip test controller, north edge
==========  ============  ==========================================

The three functional clocks are asynchronous to one another. The
1228.8 MHz grade, built from the same RTL, runs tx_clk at 1228.8 MHz and
orx_clk at 614.4 MHz, with hclk and scan_clk as above.

4.2 Clock roots
---------------

Each fast clock has its own on-chip clock controller at the root of its
tree, ``u_occ_tx`` and ``u_occ_orx``. Both have the same structure:

* test_mode and scan_en are each passed through two flops on the free-running
  fast clock.
* A latch-based clock gate on the fast clock is enabled by
  ``~test_mode_sync | pulse_window``.
* A clock mux selects scan_clk when the synchronized test_mode and scan_en are
  both set, and the gated fast clock otherwise.
* In capture mode, when the synchronized scan_en falls and the controller's bit
  of test_occ_en is set, the pulse window opens 8 fast cycles after the
  controller detects the fall (9 after the second synchronizer stage falls)
  for exactly two cycles, and then stays closed until scan_en rises and falls
  again. Each capture therefore gives exactly two full-rate pulses.
* The controller's own registers are not scanned.

The hclk root has a clock gate and a mux without pulses. test_mode passes
three flops on hclk. The gate is enabled only when stages 2 and 3 are both
clear, and the mux takes stage 3 as its select, so it switches only while
both of its inputs are low. In capture, the hclk tree carries scan_clk.

4.3 Modes
---------

The modes are selected by the values in the following table.

=======  =========  =======  ===================================================
Mode     test_mode  scan_en  Clocks on the trees
=======  =========  =======  ===================================================
func     0          0        tx_clk, orx_clk, hclk
shift    1          1        scan_clk on all three trees
capture  1          0        two pulses each of tx_clk and orx_clk; scan_clk on hclk
=======  =========  =======  ===================================================

Mode changes must follow this order, so that each gate starts and stops on
whole periods and each mux switches between two low inputs:

1. test_mode changes only while scan_en and scan_clk are low.
2. scan_clk stays low for at least four hclk cycles after test_mode changes.
3. scan_en changes only while scan_clk is low, the pulse window is closed, and
   at least four cycles of the slowest running clock have passed since
   test_mode changed.
4. scan_clk stays low for at least three orx_clk periods after scan_en
   changes, since a fast controller's mux follows scan_en on the second edge
   that samples it, and scan_en stays low in capture for at least 13 periods
   of the slowest enabled fast clock, so that the second pulse has left the
   mux before its select returns to scan_clk.

Under that order every high and low phase at a controller output is at least
45% of its period (finding R5).

4.4 Scan
--------

Every functional flop is a scan flop without asynchronous reset, so
functional logic uses synchronous resets. Sixteen chains are ordered by
domain (tx_clk, orx_clk, hclk) and balanced within 10%. A chain that crosses
domains has a negative-level lockup latch at the crossing. Each branch
carries its own chain segments, which the top stitches into its chains.
No chain ends on the first stage of a synchronizer. The spare flops that
the layout adds for metal-only changes are scan flops outside the chains,
with their inputs tied. In test_mode every
memory wrapper's read data are zero, so no memory output puts an unknown
into a capture. The clock gates below the roots, and their behaviour in
shift and capture, are given in section 4.5.

4.5 Clock gates
---------------

Below the roots of section 4.2, 19 clock gates stop the clock of a memory
pin or of a register bank in the cycles that do not use it. Every gate is
an instance of ``clock_gate``, which maps to the kit's integrated
clock-gating cell, sized by the layout for the buffers that it drives
(ICGx2 to ICGx5). It holds its enable in a latch that is open
while the clock is low and ANDs the latch output with the clock, so a
rising edge passes only in a cycle whose enable was high before that edge.

The gates are listed in the following table. Paths start at the level's
top module, so each branch gate is present under both ``u_branch_main``
and ``u_branch_peak``.

=================================  ======  =======  =======================================  ====================
Instance                           Level   Clock    Gated pin or registers                   Enable
=================================  ======  =======  =======================================  ====================
u_mem_gain.g_wclk.u_cg_wclk        branch  orx_clk  Gain table, write clock                  table_we
u_mem_sens.g_wclk.u_cg_wclk        branch  orx_clk  Sensitivity table, write clock           table_we
u_write_port.u_cg_bank             branch  orx_clk  Write port's address and fields          tw_en
u_therm.u_cg_diff                  branch  tx_clk   Difference mean - Theta                  last_pipe[2]
u_therm.u_cg_product               branch  tx_clk   Product b (mean - Theta)                 last_pipe[3]
u_therm.u_cg_accum                 branch  tx_clk   Theta accumulator                        srst or last_pipe[4]
u_mem_txcap_lo.g_wclk.u_cg_wclk    top     tx_clk   Capture samples 0 to 127, write clock    cw_en_lo
u_mem_txcap_hi.g_wclk.u_cg_wclk    top     tx_clk   Capture samples 128 to 255, write clock  cw_en_hi
u_mem_txcap_lo.g_rclk.u_cg_rclk    top     orx_clk  Capture samples 0 to 127, read clock     cr_en
u_mem_txcap_hi.g_rclk.u_cg_rclk    top     orx_clk  Capture samples 128 to 255, read clock   cr_en
u_mem_master_main.u_cg_clk         top     orx_clk  Master copy, main                        mm_ce_main
u_mem_master_peak.u_cg_clk         top     orx_clk  Master copy, peaking                     mm_ce_peak
u_mem_obs.u_cg_clk                 top     orx_clk  Observation capture                      om_ce
=================================  ======  =======  =======================================  ====================

A memory gate takes the enable of the port that it clocks, which is the
write enable for a write clock, the read enable for a read clock and the
chip enable for a single-port memory. The tables' read clocks on tx_clk
have no gate and run freely. The write port loads its bank only in a cycle
with a write request, and the tables write that word in the next cycle.
The thermal tracker's three banks are loaded only at the end of a window,
at edges c + 4, c + 5 and c + 6 of section 3.6, and the accumulator also
in reset.

An idle macro keeps its read data, because the register inside it is
loaded only at an enabled read (section 6.1), and an edge without an access
changes nothing in it. A gated register keeps its value between loads and
is read only after one. The ports therefore behave as in earlier releases.

Every enable comes from registers of the gate's own clock through a few
gates, and it must settle before the rising edge of the clock at the gate.
The layout places each gate one level above the leaves of its tree. A gate
drives one buffer for each memory clock pin or for each cluster of up to
24 registers, and never drives a memory pin or a leaf flop itself.

The test enable of every gate is scan_en. In shift every gate passes
scan_clk, so every scan flop and every memory is clocked at each shift edge
as before. In capture (test_mode = 1, scan_en = 0) the functional enables
decide, so a pulse reaches a gated memory or register only if its enable,
computed from the shifted state, was high before that pulse. A gated
register whose enable is low keeps its shifted value through the capture.

5 Resets
========

5.1 Structure
-------------

Each domain has its own active-low reset port: tx_rst_n, orx_rst_n and
hresetn. The port asserts a two-flop synchronizer asynchronously and is
released through it. Its output then passes two further flops without
asynchronous reset, and the last of these drives every synchronous reset
of the domain. Assertion and release are therefore both timed, and no
register sees the reset one edge before another.

The synchronous reset of a domain becomes inactive at the fourth rising
edge of its clock that samples the port high, counting the edge that first
samples it high as the first.

5.2 Readiness
-------------

A fast domain is ready when its reset is inactive and its shadow registers
have been loaded from hclk (section 7.2). After every reset of the domain,
the shadows are reloaded automatically. Until the domain is ready:

* tx_clk: input samples are dropped, no capture is armed and no bank switch is
  taken. The datapath passes samples through only once ready.
* orx_clk: observation beats are dropped, and no command or window access is
  taken.

The ready flags are visible in the STATUS register.

5.3 A reset of one domain alone
-------------------------------

The outcome of a reset of each domain alone is given in the following table.

==========  =================================================================
Reset       Outcome
==========  =================================================================
tx_rst_n    Pipeline, T, Theta, counter and group phase cleared. Active bank
            set to 0, tables-valid cleared, so samples pass with g = 1.0 until
            the next bank switch. Shadows reloaded. A command ends as the
            rule below gives, however short the reset.
orx_rst_n   Engine, captures and window cleared at once. The active bank and
            the tables are left alone. A command in progress ends aborted,
            and a window access in progress answers ERROR. The next publish
            writes the bank that the transmit side reports inactive.
hresetn     Registers return to their reset values. A command in progress
            runs to its end, and busy stays set until the engine reports
            idle. The fast domains then reload their shadows with the reset
            values.
==========  =================================================================

The engine sees a tx_clk reset through a copy of tx_rst_n: two flops that
tx_rst_n clears and a plain flop after them. The copy falls at the first
rising orx_clk edge after the assertion of tx_rst_n, so the engine acts on
it from the second, and rises at the third rising orx_clk edge after the
release. The engine sees the reset while the copy is low. The register
block likewise sees an orx_clk reset through a copy of orx_rst_n that
falls at the first rising hclk edge after the assertion and rises at the
third after the release. The engine takes a command at the third rising
orx_clk edge after the hclk edge that writes COMMAND. A command that the
engine takes while it sees a tx_clk reset, or that is running when it
starts to see one, ends ABORTED, after the wait of section 8.4 if it is in
its update step. A command that the engine takes at that third edge or
later runs, its capture start or its bank switch waits until tx_clk logic
is ready, and it ends DONE or TIMEOUT. A short reset whose release
precedes the take by three or more rising orx_clk edges, the take's own
counted, therefore gives DONE, and one released in the two orx_clk cycles
before the take gives ABORTED.

An orx_clk reset stops the engine at once, also in the middle of an
update. Every memory word is written whole, but the bins of the one or
two samples in flight can hold some of their four words updated and some
not. Software must therefore reload both master copies through the window,
or from its own copy, before the next publish, because it cannot tell
which bins were in flight.

6 Memories
==========

6.1 Macros
----------

The nine memories are the kit's fake memories, placed as macros, each
behind a wrapper. The following table gives their use.

===================  ==================  =====  ======  ===========  ==========
Use                  Macro               Count  Level   Write clock  Read clock
===================  ==================  =====  ======  ===========  ==========
Gain and slope       fakeregfile_128x64  2      branch  orx_clk      tx_clk
Sensitivity          fakeregfile_128x64  2      branch  orx_clk      tx_clk
Master copy          fakeram_256x64      2      top     orx_clk      orx_clk
Transmit capture     fakeregfile_128x64  2      top     tx_clk       orx_clk
Observation capture  fakeram7_128x64     1      top     orx_clk      orx_clk
===================  ==================  =====  ======  ===========  ==========

The project's own models of the three macro types are written from the
Liberty pins. A write overwrites the whole word, and a read during a write
of the same word returns the old word (finding R6). The read data register
inside the macro is loaded only at an enabled read.

6.2 Word layouts
----------------

Each datapath table holds two banks of 64 bins at address {bank, bin}. The
fields are packed from bit 0 upward, as given in the following table.

================  ==========================================================
Word              Fields from bit 0
================  ==========================================================
Gain              G_I, G_Q (COEF_W each), dG_I, dG_Q (DW each)
Sensitivity       S_T_I, S_T_Q (COEF_W each), S_Theta_I, S_Theta_Q (DW each)
Master copy       I part (bits 31:0), Q part (bits 63:32)
Transmit capture  x (bits 31:0, I in 15:0), T_main (47:32), T_peak (63:48)
Observation       sample 2b (bits 31:0), sample 2b + 1 (bits 63:32)
================  ==========================================================

Unused upper bits of a table word are written as zero. The master copy
holds one complex coefficient a word, at address {bin, kind}, with kind 0
for G, 1 for dG, 2 for S_T and 3 for S_Theta. The transmit capture holds
samples 0 to 127 in one macro and 128 to 255 in the other.

7 Registers and crossings
=========================

7.1 Register block
------------------

The register block is an AHB-Lite subordinate on hclk. Its map is in the
interface document (section 4). Every configuration field that the transmit
or observation logic uses has a shadow copy in that domain.

From the first rising hclk edge after hresetn falls until its synchronous
reset becomes inactive, the block ends a data phase only with an ERROR
response and holds hreadyout low otherwise. The block sees hresetn's
assertion only through the synchronizer's flops on hclk (section 5.1).

- A data phase under way when hresetn falls is answered ERROR at once:
  the response is sampled at the second and third edges after the fall.
  A data phase that the first edge after the fall ends, such as that of
  a register access taken at the edge before, ends as its map says, and
  a write so carried out is then cleared by the reset.
- A transfer whose address phase is sampled at the first edge after the
  fall or later in that time is held. Two edges after the edge that took
  it, or at the fourth edge that samples hresetn high if that comes
  first, the synchronizer shows whether hresetn was sampled high at that
  edge and has not fallen since. If it was not, the transfer is answered
  ERROR at once, sampled at the third and fourth edges after its address
  phase. If it was, the transfer waits until the reset has ended and is
  then carried out from the fifth edge that samples hresetn high; a later
  fall cuts it as a data phase under way.
- With no transfer held, hreadyout is high from the fourth edge that
  samples hresetn high, so the first transfer after the release is taken
  at the fifth.

The data-phase register is not reset, but every value it holds at the
fall or at power-up ends within four edges of the register block's
clock, which at power-up can miss the first three hclk edges (section
4.2), so no state from before the reset reaches a response after it, and
no transfer is answered OKAY unless it was carried out. A manager that
shares hresetn drives IDLE while it is low and, if the reset lasts three
hclk cycles or more (seven from power-up), samples none of these
responses; the block then answers its first transfer as its map says.

7.2 Shadow transfer
-------------------

A shadow transfer copies the configuration from hclk into the tx_clk and
orx_clk shadows by a four-phase request and acknowledge for each domain.
It starts when software writes APPLY, after an hclk reset, and, without
software, whenever a fast domain reports that it is not loaded, which it does
after each of its resets. The register block takes a snapshot of the
configuration when a transfer starts and holds it until the transfer ends,
so the shadows always receive one consistent set. A transfer that APPLY
or an hclk reset starts waits until no command is busy, so a command runs
with one set. A reload after a tx_clk or orx_clk reset starts at once and
loads that domain's shadows alone. The branches take their fields one
tx_clk edge after DPD_EN and ENV_SHIFT, through their boundary register.
The engine sees a tx_clk reset from the first rising orx_clk edge after
the assertion of tx_rst_n until the third rising orx_clk edge after its
release (section 5.3), and takes a command at the third rising orx_clk
edge after the hclk edge that writes COMMAND. A command that the engine
takes while it sees a tx_clk reset, or that is running when it starts to
see one, ends ABORTED. A command that the engine takes at that third edge
or later runs, its capture start or its bank
switch waits until tx_clk logic is ready and its shadows are reloaded, and
it ends DONE or TIMEOUT.

7.3 Commands and busy
---------------------

A command (adapt or publish) is written to COMMAND. The write sets busy in
hclk in the same cycle, and busy clears only when the command's completion
returns from orx_clk, with status done, aborted or timeout (finding R7).
Exactly one of the three is set for each command. After an hclk reset,
busy reads 1 only while a command runs on, until the engine's synchronized
idle level rises, so it reads 0 at once when the engine is idle. The
master-copy window answers ERROR while busy is set or while orx_clk logic
is not ready.

7.4 Bank switch
---------------

The transmit side owns the active bank and a tables-valid flag. The engine
requests a switch by a four-phase handshake whose request carries the bank
number. The transmit side takes the new bank at the next group boundary,
on both branches in the same cycle, sets tables-valid and acknowledges.
If no group has started since the last tx_clk reset, the switch is taken at
once. The engine learns the active bank from a synchronized copy. A
command taken before that copy has followed a tx_clk reset may write
either bank, and the switch takes the bank written.

8 Adaptation engine
===================

8.1 Command flow
----------------

An adapt command runs the steps in the following table, in orx_clk cycles
from the command reaching orx_clk to the bank switch acknowledge. Both
branches work in parallel.

====================================================  =======
Step                                                  Cycles
====================================================  =======
Wait for the start count (10-bit counter)             512
Capture, with a start offset of up to 255 beats       400
Alignment, 256 samples plus fill                      300
Update, 240 aligned samples at 9 cycles               2,160
Publish, 64 bins at 4 master reads, both tables       270
Bank switch handshake                                 20
Total, against 4,096                                  3,662
====================================================  =======

A publish command runs only the last two steps.

An adapt command whose observation stops ends with TIMEOUT in its capture
step (section 8.2) and runs none of the later steps. A tx_clk reset ends
a command with ABORTED at once in every step except the update, where the
samples already launched finish first (section 8.4). That wait adds at
most 18 orx_clk cycles to the worst-case time of an aborted command.

8.2 Capture
-----------

The transmit side counts tx_clk cycles with a free-running 10-bit counter,
cleared by the tx_clk reset. The counter reads 0 in the cycle that follows
the edge at which the synchronous reset becomes inactive (section 5.1).
When the capture request has been synchronized, the capture starts with
the sample presented in the first later cycle in which the counter equals
CAP_START (finding R2), so the wait is at most 1,024 tx_clk cycles. It
writes the 256 consecutive samples from that one, valid or not, each with
the T values that the two branches used for it (section 3.3), and takes
the Theta values that the branches used for sample 0.

The observation side counts valid beats from the synchronized start. At
the clocks of section 4.1, the earliest beat that it counts is the one
seen at the sixth or seventh rising orx_clk edge after the tx_clk edge
that takes sample 0. It skips OBS_OFFSET beats and then writes the next
128 valid beats, which hold observation samples o[0] to o[255].

The capture has a fixed observation time-out, which is not configurable.
From the synchronized start the engine counts orx_clk cycles, and every
beat that the capture takes, skipped or written, restarts the count. If
1,024 orx_clk cycles pass without such a beat before the 128th word is
written, the command ends with TIMEOUT. A beat seen at the edge at which
the acknowledge rises, 1,024 edges after the last beat, comes too late. The
engine drops its capture request, writes no master word and no table word,
requests no bank switch and answers the command. Both master copies, both
datapath tables, the active bank, tables-valid and the alignment lag keep
their values. The time-out cannot fire while a beat arrives every cycle.

The engine raises its acknowledge exactly 1,024 orx_clk cycles after the
orx_clk edge at which s_axis_orx_tvalid is last seen high during the
capture, or after the edge at which the synchronized start is seen if no
beat comes. The acknowledge then crosses to hclk and the four-phase
handshake closes, which takes at most 3 orx_clk periods and 6 hclk
periods. STATUS.BUSY therefore reads 0 at most 1,027 orx_clk periods plus
6 hclk periods after the last beat, 1,872.3 ns at the clocks of section
4.1, which is the bound that the interface gives (Bayamo-DPD interface,
section 5).

8.3 Alignment
-------------

Each sample is reduced to an 8-bit envelope, env8(s) = e18(s)[17:10], with
e18 as in section 3.2. The observation is first scaled by the programmed
gain:

    z_I = sat_16(round_14(G_OBS_I o_I - G_OBS_Q o_Q))

    z_Q = sat_16(round_14(G_OBS_I o_Q + G_OBS_Q o_I))

For each lag L from 0 to 15 the unit sums the absolute differences::

    SAD(L) = sum over n = 0 to 239 of |env8(x[n]) - env8(z[n + L])|

with 16 parallel accumulators, and takes the lag with the smallest sum, the
lowest one on a tie. The crossing of the capture start into orx_clk can
move the observation capture by one beat, so the chosen lag can differ by
two between runs while the aligned pairs, and so the update, stay the same. A sum of differences does not favour a longer lag when
the envelope rises through the capture, as a sum of products would.

8.4 Update
----------

For each aligned sample n from 0 to 239, in order, with x = x[n],
z = z[n + L], and k and f the bin and fraction of x (section 3.2):

    err = x - z                                       (17 bits each)

    v_I = err_I x_I + err_Q x_Q,   v_Q = err_Q x_I - err_I x_Q

    u = sat_32(v >> MU_SHIFT)

Each branch b then updates the four master coefficients of bin k, each
part with a saturating 32-bit add:

    G  += u
    dG += (f u) >> 12
    S_T += (T_b[n] u) >> 16
    S_Theta += (Theta_b u) >> 16

The products do not depend on the table, so they are formed ahead of the
table access. Each sample reads the four words of its bin and writes them
back before the next sample's reads, so no sample reads a stale word.

A sample is launched when its capture reads are requested. When the engine
sees a tx_clk reset in the update step, no further sample is launched.
Every sample already launched completes the read and write-back of all
four words of its bin in both master copies, and the command ends ABORTED
once the last of them is written. Every bin of both master copies then
holds either its value before a sample's update or its value after it,
never a mix. The abort is carried out even if the reset ends during the
wait.

The engine first acts on the reset at the second rising orx_clk edge
after tx_rst_n is asserted (section 5.3). The last sample can have been
launched at the edge before it. A sample writes the last of its four words
18 cycles after its launch, and the acknowledge rises at the edge after
that write, so it rises at most 18 orx_clk cycles after the edge at which
the engine first acts on the reset.
In every other step it rises at that edge. An orx_clk reset in the update
is not covered by this rule (section 5.3).

8.5 Publish
-----------

For each bin the engine reads its branch's four master words and writes
the datapath fields into the inactive bank of both tables:

    G = sat_COEF_W(round_(32-COEF_W)(M_G)),   dG = sat_DW(round_(32-COEF_W)(M_dG))

and likewise S_T (COEF_W bits) and S_Theta (DW bits). The rounding is
computed in 33 bits. The engine then requests the switch to that bank.

9 Partitions and floorplan
==========================

9.1 dpd_branch
--------------

``dpd_branch`` holds stages 5 to 14, its trap estimator and thermal tracker,
its two tables and a registered write port from the engine. Every branch
input is registered inside the branch and every output leaves from a
register, so each boundary path is budgeted as 50% of its period on each
side. The branch has no hclk logic, and its configuration arrives as tx_clk
shadow registers from the top. It routes signals on M2 to M6 and has its
supply pins on M6. The top joins it on M7.

9.2 Floorplan
-------------

The die is a 1.8:1 rectangle whose area is the synthesized cell area of all
levels plus the macro area (3,451 um2), divided by 0.53. The branches sit on
the east edge, main above peaking, so that the output flops lie within a
few micrometres of their pins. A strip on the west holds the input stage, the
envelope unit and the two transmit-capture macros, stacked. The centre holds
the register block to the north and the alignment unit and engine to the
south, with the two master copies and the observation capture side by side
along the south edge beside the observation pins (finding R9). Every macro
faces its pins toward the logic that drives it. tx_clk enters at the middle
of the west edge, orx_clk at the south edge below its controller, and
scan_clk on the north edge above the controllers.

9.3 Power grid
--------------

The grid has rails on M1 and M2, straps on M5 and M6, and M7 straps that
form the top's supply pins. The SoC feeds the block from its M8 at a 20 um
pitch, and the IR analysis uses those crossings as sources. The static drop
at SS is held to 2% at the top and 1% in dpd_branch, 3% together.

9.4 Outline B (release 1.5)
---------------------------

Outline B is a derivative for the SoC's second floorplan, whose Bayamo-DPD
slot is a 1.2:1 rectangle of at most 153.0 by 128.0 um, with outline A's
pin sides and port budgets. Its level is ``bayamo_dpd_b``, at the base
grade: the RTL, the synthesized netlist of ``bayamo_dpd`` (its hash is
recorded equal), the testbench, the constraints and release 1.4's hardened
``dpd_branch`` are reused as they are, and only the top is floorplanned,
scan-ordered, clocked, routed and signed off afresh. ``bayamo_dpd``, which
keeps outline A, and every target of sections 9.2, 9.3 and 10 are
unchanged (finding B4 of the design review, section 6). The layout settings
are the file ``flow/bayamo_dpd/outline_b.tcl`` and the floorplan script
``flow/bayamo_dpd/floorplan_b.tcl``.

Slot and die. The die is 1.2:1 within 1%, at most 153.0 by 128.0 um and
19,500 um2, with the synthesized cell area of all levels plus the memories
at 53% to 54% of the die, computed over the die as outline A's floorplan
computes it (finding B3). A die sized at 53% exactly can snap up to rows
and sites that leave it under 53%, so the flow sizes it at 53.2%, which
gives 152.928 by 127.440 um, 19,489.1 um2, ratio 1.2000 and 53.03%.
The floorplan check of outline B fails any die over 153.0 by 128.0 um or
19,500 um2, any ratio off 1.2 by more than 1%, and any utilization outside
53% to 54%.

Pins. The sides are outline A's. tx_clk enters the west edge at the
middle of the branch stack (y = 52.96 um), the samples and tx_rst_n within
20 um of it; each output bus leaves the east edge beside its branch; the
observation, orx_clk and orx_rst_n stand on the south edge under the west
column; the register bus, hclk and the test ports on the north edge.

Branches (finding B1). The branches (96.768 by 47.25 um) stack at the
south-east corner, main (R0) above peaking (MX), at x = 53.946 um with
outline A's channels: 1.62 um to the die's edges and outline A's gap of
5.64 um between the copies (peaking at y = 1.926 um, main at 54.816 um).
Both copies bring their table write ports and transmit inputs to their
west edges at the stack's middle, about y = 39 to 65 um, facing the west
column. The west column is 52.9 um wide from the core's edge to the
branches' keep-out; the north band over the main branch is 23.2 um tall.

Memories. Outline A's south row of three memories (50.2 um) does not fit
the column with the channels that their pins need, and the branches' west
faces carry pins over their whole height, so no memory stands with its
back to them. Every memory keeps outline A's orientation and faces east
into the column's logic:

- the two master copies stacked at the west edge, the peaking copy at
  (3.27, 3.31) beside the peaking branch and the main copy at
  (3.27, 47.52), so that the update and publish logic lies between them
  and the branches' write ports;
- the transmit capture pair side by side in the north-west corner at
  y = 92.11 um, the low copy at the west edge and the high copy 6 um east
  of it, beside the input stage;
- the observation capture east of the pair at (32.02, 104.26). In the
  north band, as first proposed, it left the band joined to the column by
  its M6 alone (run OB1 of the release 1.5 record).

Placement puts the register block, the shadow senders and the engine's
sample-fetch and alignment units in the north band, beside the two
capture memories. A placement region that held the engine in the west
column pushed the input stage and transmit capture into the band, and
global route stopped on overflow; the column cannot hold the engine and
the transmit path together (runs OB3 and OB4).

Clock trees (finding B2). The clock controllers stand where placement
puts them, at the stack's middle beside the branches' clock pins (tx_clk's
at (47.8, 59.1), orx_clk's at (52.3, 56.2), hclk's at (51.5, 82.1)). A
clock-tree trial on the placed design must give 350 ps or less at every
flop, memory pin and branch internal sink in every mode at SS and FF, skew
within 80 ps per domain and port registers within 25 ps of the mean,
before routing; the trees and every other tree setting are outline A's.

Power grid. The grid is outline A's (section 9.3) over outline B's die.
The SoC feeds it from M8 rows 20 um apart, the first 10 um above the die's
lower edge, at every M7 strap of either net that a row crosses: 336 feed
points on each rail, listed in ``signoff/bayamo_dpd_b.toml``. The drops
are held as in section 9.3.

Checks. ``bayamo_dpd_b`` gets every check that ``bayamo_dpd`` gets, with
the branch as release 1.4's: sign-off with its power goal of 67.4 mW,
flat timing of both levels as one, the insertion, skew and port-register
measurement, the SLVT share, the 16 chains' flush, scan_en timing, the
controllers' timed sweep, the IR drop sum with the branch, the spare
distance rule, the floorplan check above, and its own hand-off views, in
which the cell is named ``bayamo_dpd_b``.

10 Budgets
==========

At tx_clk a register-to-register stage leaves about 700 ps of logic after
the 27 ps uncertainty, the scan flop's clock-to-output and setup, and the
5% derate (finding R11). The input path has 904 - 405 - 27 = 472 ps to its
first register and the output path 904 - 360 - 27 = 517 ps from the last,
so both ends register at once. Port budgets count from each clock's mean
arrival, and the port registers are held within 25 ps of it (finding R8).

The targets are the specification's limits, stated in the requirements and
listed in the following table.

==========================================  ======================  ==================
Target                                      Value                   Measured by
==========================================  ======================  ==================
tx_clk period, setup uncertainty            904.22 ps, 27.13 ps     sign-off
orx_clk period, setup uncertainty           1808.44 ps, 54.26 ps    sign-off
hclk period, setup uncertainty              2500 ps, 75 ps          sign-off
scan_clk period, setup uncertainty          10 ns, 300 ps           sign-off
Hold uncertainty                            8 ps                    sign-off
Insertion delay, tx_clk and orx_clk         at most 350 ps          own script
Skew per domain                             at most 80 ps           own script
Port registers from the mean arrival        within 25 ps            own script
SLVT cells                                  at most 28%             own script
Outline, starting utilization               1.8:1, 53%              own script
Outline B (section 9.4)                     1.2:1, at most 153.0    own script
                                            by 128.0 um and
                                            19,500 um2, 53% to
                                            54% of the die
Scan chains                                 16                      own script
Latency                                     20 cycles, equal        testbench
Adaptation                                  4,096 orx_clk cycles    testbench
==========================================  ======================  ==================
