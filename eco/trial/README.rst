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
