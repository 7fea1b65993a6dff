=========================
Bayamo-DPD interface
=========================

This document specifies what is seen at the ports and registers of
``bayamo_dpd``, fully enough to verify the block from its ports. The
arithmetic that relates inputs to outputs is in the Bayamo-DPD trap and
thermal compensator specification, sections 2, 3 and 8.

1 Ports
=======

Buses are little-endian. In each 32-bit sample, I is bits 15:0 and Q is
bits 31:16, both two's complement. The ports are listed by interface in the
following table.

======================  =====  =====  ========  =========================================
Port                    Dir    Width  Clock     Function
======================  =====  =====  ========  =========================================
tx_clk                  in     1      .         Sample clock, 1105.92 MHz, west edge
tx_rst_n                in     1      async     tx_clk domain reset, active low
s_axis_tx_tvalid        in     1      tx_clk    Sample valid
s_axis_tx_tdata         in     32     tx_clk    Sample {Q, I}
m_axis_main_tvalid      out    1      tx_clk    Main branch output valid, east edge
m_axis_main_tdata       out    32     tx_clk    Main branch sample {Q, I}
m_axis_peak_tvalid      out    1      tx_clk    Peaking branch output valid, east edge
m_axis_peak_tdata       out    32     tx_clk    Peaking branch sample {Q, I}
orx_clk                 in     1      .         Observation clock, 552.96 MHz, south edge
orx_rst_n               in     1      async     orx_clk domain reset, active low
s_axis_orx_tvalid       in     1      orx_clk   Observation beat valid
s_axis_orx_tdata        in     64     orx_clk   Two samples, sample 0 in bits 31:0
hclk                    in     1      .         AHB clock, 400 MHz, north edge
hresetn                 in     1      async     hclk domain reset, active low
hsel                    in     1      hclk      AHB-Lite subordinate select
haddr                   in     16     hclk      Byte address
htrans                  in     2      hclk      Transfer type
hwrite                  in     1      hclk      Write
hsize                   in     3      hclk      Transfer size
hwdata                  in     32     hclk      Write data
hready                  in     1      hclk      Previous transfer complete
hrdata                  out    32     hclk      Read data
hreadyout               out    1      hclk      Transfer done
hresp                   out    1      hclk      ERROR response
irq                     out    1      hclk      Interrupt, active high level
scan_clk                in     1      .         Test clock, 100 MHz, north edge
test_mode               in     1      static    Test mode
scan_en                 in     1      scan_clk  Scan shift enable
test_occ_en             in     2      static    Capture pulse enable, bit 0 tx, bit 1 orx
scan_in                 in     16     scan_clk  Scan chain inputs
scan_out                out    16     scan_clk  Scan chain outputs
======================  =====  =====  ========  =========================================

2 Sample streams
================

2.1 Transmit input and outputs
------------------------------

The input is AXI4-Stream without back-pressure. A sample is taken at every
rising edge of tx_clk while tvalid is high and tx_clk logic is ready. Each
output stream carries one sample per cycle. An input sample taken at edge k
appears on both outputs at edge k + 14 with tvalid high, 14 cycles of
latency on both branches. Every other output cycle has tvalid = 0 and
tdata = 0.

The output sample equals x g, where g is 1.0 while DPD is disabled
(CTRL.DPD_EN = 0) or the tables are not valid, and otherwise the gain that
the active bank, the trap state and the thermal state give for the sample.
The exact arithmetic is in the specification, section 3.

2.2 Observation input
---------------------

The observation stream is AXI4-Stream without back-pressure, two samples a
beat. Beats are taken only during a capture (specification, section 8.2);
others are ignored.

3 AHB-Lite subordinate
======================

3.1 Transfers
-------------

A transfer is taken when hsel, htrans[1] and hready are high. Only aligned
32-bit transfers (hsize = 2, haddr[1:0] = 0) are supported. The responses
are given in the following table.

=============================================================  ===============================
Access                                                          Response
=============================================================  ===============================
Register read or write                                          OKAY, no wait state
Window access, idle engine, orx_clk ready                       OKAY after wait states
Window access while STATUS.BUSY or orx_clk not ready            ERROR
COMMAND while busy or applying, or a fast domain not ready      ERROR, command dropped
hsize other than 2, unaligned, or an address outside the map    ERROR
=============================================================  ===============================

ERROR takes two cycles: hreadyout low with hresp high, then both high.
From the first rising hclk edge after hresetn falls until the hclk logic
leaves reset, at the fourth hclk edge that samples hresetn high
(specification, sections 5.1 and 7.1), the block ends a data phase only
with ERROR and holds hreadyout low otherwise:

- a data phase under way when hresetn falls is answered ERROR at the
  second and third edges after the fall, unless the first edge after the
  fall ends it (a register access taken at the edge before), in which
  case it ends as the map says and the reset then clears what it wrote;
- a transfer whose address phase is sampled at the first edge after the
  fall or later in that time is held; it is answered ERROR at the third
  and fourth edges after its address phase if hresetn was not sampled
  high at the edge that took its address phase, or falls before both the
  second edge after it and the fourth edge that samples hresetn high,
  and otherwise carried out after the reset, from the fifth edge that
  samples hresetn high (a later fall cuts it as a data phase under way);
- with no transfer held, hreadyout is high from the fourth edge that
  samples hresetn high, and the first transfer after the release is taken
  at the fifth.

A manager that shares hresetn and drives IDLE during a reset of three
hclk cycles or more (seven from power-up) samples none of these ERROR
responses.
Writes to read-only fields are ignored. Reserved bits read as zero.

3.2 Order of requests
---------------------

Requests that can meet on one address or resource are resolved as follows.

* A COMMAND write sets BUSY in the same cycle. The next transfer reads
  BUSY = 1, and a window access in the next cycle answers ERROR (finding R7).
* A second COMMAND while busy answers ERROR and is dropped. A capture
  request during a capture is therefore never taken.
* The window is never open during an update or a publish, so a window write
  can't be lost between the engine's read and write-back of a word.
* A shadow transfer carries the configuration as it stood when the transfer
  started. APPLY during a transfer starts a second one when the first ends.
* A shadow transfer that APPLY starts waits until BUSY is clear, so APPLY
  during a command takes effect when the command ends and a command always
  runs with one set. The automatic reload after a tx_clk or orx_clk reset
  starts at once.
* The engine sees a tx_clk reset from the first rising orx_clk edge
  after the assertion of tx_rst_n until the third rising orx_clk edge
  after its release, and takes a command at the third rising orx_clk edge
  after the hclk edge that writes COMMAND. A command that the engine takes
  while it sees a tx_clk reset, or that is running when it starts to see
  one, ends ABORTED. A command that the engine takes at that third edge or
  later runs, its capture start or its bank switch waits until TX_READY,
  and it ends DONE or TIMEOUT. A short reset whose release precedes the
  take by three or more rising orx_clk edges, the take's own counted,
  therefore gives DONE, and one released in the two orx_clk cycles before
  the take gives ABORTED.
* The register block sees an orx_clk reset from the first rising hclk
  edge after the assertion of orx_rst_n until the third after its
  release.
* A bank switch is taken at a group boundary, and a capture start at a
  counter match. Neither waits for the other.
* Writing 1 to STATUS.DONE, STATUS.ABORTED or STATUS.TIMEOUT in the cycle
  in which a completion sets it leaves it set.

4 Registers
===========

4.1 Map
-------

All registers are 32 bits, at the byte offsets given in the following
table. Reset values are in hexadecimal.

=======  =============  ======  ===========  ==========================================
Offset   Name           Access  Reset        Fields
=======  =============  ======  ===========  ==========================================
0x0000   ID             RO      0x42440002   Block [31:16], map revision [15:0]
0x0004   CTRL           RW      0x000000D0   DPD_EN [0], ENV_SHIFT [7:4], IRQ_EN [8]
0x0008   APPLY          WO      .            Write 1 to bit 0 to start a shadow transfer
0x000C   COMMAND        WO      .            CMD [1:0]: 1 adapt, 2 publish
0x0010   STATUS         RO/W1C  see 4.2      See section 4.2
0x0014   CAP_START      RW      0x00000000   Start count [9:0]
0x0018   OBS_OFFSET     RW      0x00000000   Beats skipped [7:0]
0x001C   G_OBS          RW      0x00004000   I [15:0], Q [31:16], Q(2.14)
0x0020   MU_SHIFT       RW      0x00000014   Update step 2^-MU_SHIFT [4:0]
0x0040   MAIN_ALPHA_C   RW      0x00004000   Capture rate [17:0]
0x0044   MAIN_ALPHA_E   RW      0x00000400   Emission rate [17:0]
0x0048   MAIN_THERM     RW      0x00000010   c1 [7:0], c2 [15:8]
0x004C   MAIN_ETH       RW      0x00000000   E_TH [17:0]
0x0050   MAIN_TCFG      RW      0x1000000A   D [3:0], BETA [31:16]
0x0060   PEAK_ALPHA_C   RW      0x00004000   As MAIN_ALPHA_C, peaking branch
0x0064   PEAK_ALPHA_E   RW      0x00000400   As MAIN_ALPHA_E
0x0068   PEAK_THERM     RW      0x00000010   As MAIN_THERM
0x006C   PEAK_ETH       RW      0x00000000   As MAIN_ETH
0x0070   PEAK_TCFG      RW      0x1000000A   As MAIN_TCFG
0x1000   WINDOW         RW      .            Master copies, section 4.3
=======  =============  ======  ===========  ==========================================

CTRL, CAP_START to MU_SHIFT and the branch registers are configuration. Their
values reach the datapath and the engine only through a shadow transfer.
APPLY and COMMAND read as zero. A COMMAND write with CMD 0 or 3 answers
ERROR and starts nothing.

ID bits 31:16 hold the block identifier 0x4244. Bits 15:0 hold the
revision of the register map, which is 1 for release 1.0 and 2 for
release 1.1.

4.2 STATUS
----------

The STATUS fields are given in the following table.

=====  ============  ======  =====  ====================================================
Bit    Field         Access  Reset  Meaning
=====  ============  ======  =====  ====================================================
0      BUSY          RO      .      A command runs, or the engine is not yet idle
1      DONE          W1C     0      A command completed
2      ABORTED       W1C     0      A command ended by a reset
3      TX_READY      RO      .      tx_clk logic ready (specification, section 5.2)
4      ORX_READY     RO      .      orx_clk logic ready
5      ACTIVE_BANK   RO      .      Datapath bank in use, synchronized
6      TABLES_VALID  RO      .      The active bank holds published tables, whatever
                                    DPD_EN (set by a bank switch, cleared by a tx_clk
                                    reset)
7      APPLYING      RO      1      A shadow transfer runs or waits
11:8   LAG           RO      0      Lag of the last alignment
12     TIMEOUT       W1C     0      A command ended by the observation time-out
=====  ============  ======  =====  ====================================================

A completion sets exactly one of DONE, ABORTED and TIMEOUT and leaves the
other two as they are. LAG is loaded at every completion that the engine
answers, and the ABORTED of an orx_clk reset leaves it unchanged. Only an
alignment changes the lag, so a time-out leaves LAG at the last
alignment's value, which is 0 after an orx_clk reset. irq is high while
IRQ_EN is set and DONE, ABORTED or TIMEOUT is set.

TX_READY reads 0 at most 3 tx_clk and 3 hclk periods after tx_rst_n falls,
and ORX_READY at most 3 hclk periods after orx_rst_n falls.

4.3 Master-copy window
----------------------

The window at 0x1000 to 0x1FFF maps both master copies, one 32-bit part of
a coefficient per address. The address bits are given in the following
table.

=============  ==========================================
haddr bits     Meaning
=============  ==========================================
15:12          0x1
11             Branch: 0 main, 1 peaking
10:5           Bin
4:3            Kind: 0 G, 1 dG, 2 S_T, 3 S_Theta
2              Part: 0 I (word bits 31:0), 1 Q (bits 63:32)
=============  ==========================================

Each access moves one 32-bit word through a handshake into orx_clk, with
wait states on hreadyout. A write is a read-modify-write of the 64-bit
memory word. The master copies are not reset, so software must load them
before the first publish.

5 Commands
==========

An adapt command captures 256 samples, aligns them, updates both master
copies, publishes them into the inactive bank and switches banks. A publish
command publishes the master copies and switches banks. Both set BUSY at
the write and end with DONE, ABORTED or TIMEOUT. An adapt command ends
within 4,096 orx_clk cycles of reaching orx_clk while the observation
stream delivers a beat every cycle.

An adapt command ends with TIMEOUT when its observation stops. From the
capture start (specification, section 8.2), every beat that the capture
takes restarts a count of orx_clk cycles. If 1,024 cycles pass without a
beat before the capture is complete, the command ends without writing a
master word or a table word and without a bank switch. Both master
copies, both tables, the active bank and TABLES_VALID are left as they
were. If no beat comes after the capture start, the count starts at the
capture start.

The command never ends with TIMEOUT earlier than 1,024 orx_clk cycles
after the orx_clk edge at which s_axis_orx_tvalid is last seen high during
the capture. STATUS.TIMEOUT is set, and irq rises, at most 1,024 orx_clk
periods plus 3 hclk periods after that edge, and STATUS.BUSY reads 0 at
most 1,027 orx_clk periods plus 6 hclk periods after it (1,872.3 ns at the
clocks of the specification, section 4.1). These bounds follow from the
stages of the RTL given in the following table. Each crossing passes two
synchronizer flops and acts at the third edge of its clock, and the first
of those edges comes at most one period after the signal changes.

=====================================================  =======  =====
Stage                                                  Clock    Edges
=====================================================  =======  =====
Beat register, time-out count and the engine's         orx_clk  1,024
acknowledge, from the edge that takes the last beat
Acknowledge into the register block, TIMEOUT set       hclk     3
Request released into the engine, acknowledge dropped  orx_clk  3
and the engine idle
Acknowledge and idle into the register block, command  hclk     3
back to idle, BUSY clear
=====================================================  =======  =====

A tx_clk reset in the update step lets the samples already launched finish
their bins in both master copies before the command ends ABORTED, at most
18 orx_clk cycles after the engine first acts on the reset, at the
second rising orx_clk edge after tx_rst_n falls (specification, section
8.4). An orx_clk reset stops the engine at once, and software must
then reload both master copies before the next publish (specification,
section 5.3).

6 Test interface
================

The mode is selected by test_mode and scan_en (specification, section 4.3).
In capture mode test_occ_en[0] enables the tx_clk pulses and
test_occ_en[1] the orx_clk pulses. The chain description for the test team
is written by the flow (build output ``scan_chains.txt``) from the stitched
netlist. The mode-change order of the specification, section 4.3, must be
kept by the tester.
