=====================================
Trial of the metal-only ECO stage
=====================================

The trial is a change of the top that is laid out on release 1.2's spares
by the metal-only ECO stage and is not released. It shows that the spares
and the stage serve a real fix. Its RTL and bench changes stand here as
patches, which its make targets apply to a copy of the repository.

1 Change
========

CTRL gains bit 9, DONE_IRQ_OFF, read and written with the other CTRL bits
and reset to 0. While it is 1, a completed command (STATUS.DONE) no longer
asserts irq; ABORTED and TIMEOUT still do. The ID register reads
0x42440003 (map revision 3). After reset the block behaves as release 1.1.

The following table gives the changed register fields.

=======  =============  ======  ===========  ==========================================
Offset   Register       Access  Reset        Change
=======  =============  ======  ===========  ==========================================
0x0000   ID             RO      0x42440003   Map revision 3
0x0004   CTRL           RW      0x000000D0   DONE_IRQ_OFF [9] added
=======  =============  ======  ===========  ==========================================

2 Patches
=========

=============  ==================================================
File           Content
=============  ==================================================
rtl.patch      The register block (rtl/top/ahb_regs.sv)
tb.patch       The main testbench: the new run and the new ID
=============  ==================================================

3 Bench
=======

3.1 Bench patch
---------------

tb.patch makes the main testbench (``bayamo_tb``) expect ID 0x42440003 in
every run and adds bit 9 to the writable CTRL bits of the ahb run. Where
the bench judges irq at a STATUS read, DONE now counts only while
DONE_IRQ_OFF is clear. It adds the run done_irq_off to the run list of
``design.json``, from which sign-off's bench check and the trial's targets
take the runs. The run starts as the synthetic runs do, with DPD off, so
every output sample is judged as pass-through. Its steps are given in the
following table.

====  ==============================================  ==============================================
Step  Stimulus                                        Pass condition
====  ==============================================  ==============================================
1     Reset (every run)                               ID 0x42440003, CTRL 0x000000D0 (bit 9 clear)
2     Publish with IRQ_EN clear, then IRQ_EN set      irq low, high, low again after W1C, and high
      with DONE held, DONE cleared, and a second      after the second publish
      publish
3     CTRL 0x000003D0 written over 0x000001D0         CTRL reads 0x000003D0
4     Publish and adapt (observation running) with    DONE alone at each end, irq low at every
      IRQ_EN and DONE_IRQ_OFF set                     change from the first COMMAND write to 20 hclk
                                                      cycles after the adapt's DONE
5     DONE_IRQ_OFF cleared with DONE set, then set    irq high and CTRL 0x000001D0, then irq low
      again
6     tx_clk reset of 5 cycles during a publish,      ABORTED alone, irq high, low after W1C
      DONE_IRQ_OFF set
7     Adapt with no observation beat, DONE_IRQ_OFF    TIMEOUT alone, irq high, low after W1C
      set
====  ==============================================  ==============================================

Each irq check is made two hclk cycles after the write or the STATUS read
that should move it, and step 4 also watches the pin at every change.
The reset of step 6 is made with the transmit stream stopped, not with
the bench's ``tx_reset``. That task expects every sample to be dropped
until four cycles after the counter start. At the phase of this run the
shadow reload made the block ready earlier, and the samples presented 6
and 7 cycles after the release came out, which the specification allows
(section 5.2).

3.2 Targets
-----------

The make targets are given in the following table. Each copy is
``git archive HEAD`` in its own folder under ``build/trial``, made a
repository of its own so that ``git apply`` patches every path.

==================  ==========================================================
Target              Action
==================  ==========================================================
trial-src           Copy in ``build/trial/src``, rtl.patch and tb.patch
                    applied, and each checked to be in place by a reverse
                    check. Fails if either does not apply
trial-bench         trial-src, then the bench built and every run of
                    ``design.json`` made in the copy (``bench.sh``). Fails if
                    the build or any run fails
trial-bench-fault   Copy in ``build/trial/fault_src`` with tb.patch alone
                    (release RTL), run done_irq_off. Passes only if the run
                    ends BENCH FAIL with at least one failed irq check
==================  ==========================================================

``bench.sh`` builds the bench in Verilator with the options of sign-off's
bench check and runs each run with ``+verilator+seed+1`` and the tx_clk
period of 0.90422 ns, in the copy's root. A run passes when the simulator
exits 0, the last BENCH line is BENCH PASS and no BENCH FAIL line was
printed. It ends with the line ``N passed, M failed``. It takes two build
jobs (``TRIAL_THREADS``).

3.3 Results
-----------

Both targets were run at commit ccd670a on this machine, with two build
jobs. The results of ``make trial-bench`` are given in the following
table (60.5 s in all, of which the build took 49.4 s).

============  =======  =======
Run           Result   Seconds
============  =======  =======
workload      PASS     1.0
trap          PASS     0.3
thermal       PASS     0.3
gainsum       PASS     0.1
ahb           PASS     0.4
reset_tx      PASS     0.2
reset_orx     PASS     0.2
reset_h       PASS     0.7
occ           PASS     0.3
timeout       PASS     1.8
abort_point   PASS     4.7
done_irq_off  PASS     0.2
============  =======  =======

It ended on ``12 passed, 0 failed``. done_irq_off covers 41 us of
simulated time and judged 44,986 output cycles, 9,717 of them valid
samples.

``make trial-bench-fault`` passed in 51.4 s. On the release RTL
done_irq_off failed 10 checks, among them these:

.. code-block:: text

   BENCH FAIL done_irq_off cycle 133 (120.291 ns): ID reads 42440002
   BENCH FAIL done_irq_off cycle 35067 (31700.291 ns): register 0004 reads 000001d0, expected 000003d0
   BENCH FAIL done_irq_off cycle 35623 (32202.801 ns): irq 1 with DONE_IRQ_OFF set and no other flag
   BENCH FAIL done_irq_off cycle 41702 (37699.051 ns): irq 1 after DONE_IRQ_OFF was set again with DONE set, expected 0

done_irq_off and ahb were also run at the same commit on six variants of
the release RTL's register block, written by hand from section 1 in a
scratch copy and not kept. They are given in the following table.

=======  ==============================================  ====================  ====
Variant  Change                                          done_irq_off          ahb
=======  ==============================================  ====================  ====
A        Bit 9 as specified                              PASS                  PASS
B        Bit 9 masks DONE, ABORTED and TIMEOUT           FAIL, 5 checks        PASS
C        Bit 9 masks DONE and ABORTED                    FAIL, 2 checks        PASS
D        Bit 9 masks DONE and TIMEOUT                    FAIL, 3 checks        PASS
E        Bit 9 written but read as 0                     FAIL, 1 check         FAIL
F        Bit 9 resets to 1                               FAIL, 1 check         FAIL
=======  ==============================================  ====================  ====

3.4 Open points
---------------

* The bench was run in Verilator on the RTL only. The simulator of the
  flow (``tools/README.rst``), the netlists and sign-off's bench,
  coverage and mutants checks were not run on the patched copy, nor were
  the unit benches and the four-state reset simulation.
* irq is judged two hclk cycles after each change, so the exact cycle in
  which it moves is not checked.
* ABORTED and TIMEOUT are raised with DONE clear. A completion that sets
  ABORTED or TIMEOUT while an earlier DONE is still set is not run.
* ``tx_reset`` in the main bench rests on the shadow reload finishing
  later than four cycles after the counter start. That holds at the two
  phases at which reset_tx calls it but not at every phase (section 3.1),
  and the task was left unchanged.
* The testbench document does not list the new run.

4 Layout
========

``make trial`` lays the trial copy onto the spare cells of release 1.2's
routed top with the metal-only stage (``make metal-eco``), into
``build/trial``: ``final.odb``, ``final.def``, ``final.v`` and
``final.gds``, the new chain file and spare list, and the stage's
verdict in ``metal_eco.rpt``. It needs release 1.2's top and the branch's
views built first. The trial has its own sign-off configuration,
``signoff/trial_bayamo_dpd.toml``, whose design file ``design.json`` in
this folder names the RTL and bench of the trial copy. ``make
trial-flush`` shifts the chains of the trial's netlist, and ``make
trial-picture`` draws the used spares. The results are given in the
Bayamo-DPD metal-only ECO trial record.
