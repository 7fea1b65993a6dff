# ---------------------------------------------------------------------------
# spares.tcl : spare-cell settings of this level
# ---------------------------------------------------------------------------

# ===========================================================================
# Clusters
# ===========================================================================

# A cluster every 10 um on a checkerboard leaves no cell farther than
# about the pitch from a site, and the cluster itself spans about 3 um
set flow(spare_pitch)  11.0
set flow(spare_tie_lo) TIELOx1_ASAP7_75t_R
set flow(spare_tie_hi) TIEHIx1_ASAP7_75t_R

# A cell beyond this reach of every cluster gets a cluster of its own
# where one fits, up to this many
set flow(spare_reach)  19.0

# A cluster whose cells would lie farther apart than this is not placed
set flow(spare_spread) 12.0
set flow(spare_extra)  40

# Kind, cell and count in each cluster
set flow(spare_kinds) {
  INV    INVx1_ASAP7_75t_R     2
  BUF    BUFx2_ASAP7_75t_R     1
  BUF4   BUFx4_ASAP7_75t_R     1
  DLY1   HB1xp67_ASAP7_75t_R   1
  DLY4   HB4xp67_ASAP7_75t_R   1
  NAND2  NAND2x1_ASAP7_75t_R   2
  NOR2   NOR2x1_ASAP7_75t_R    2
  AOI21  AOI21x1_ASAP7_75t_R   1
  OAI21  OAI21x1_ASAP7_75t_R   1
  AOI22  AOI22x1_ASAP7_75t_R   1
  OAI22  OAI22x1_ASAP7_75t_R   1
  XOR2   XOR2x1_ASAP7_75t_R    1
  XNOR2  XNOR2x1_ASAP7_75t_R   1
  AO22   AO22x1_ASAP7_75t_R    1
  DFF    SDFHx1_ASAP7_75t_R    1
}

# ===========================================================================
# Tie nets
# ===========================================================================

# Only the tie nets are routed, below M4, with every other net held
set flow(spare_route_layers) M2-M3
