# ---------------------------------------------------------------------------
# revision2.tcl : bayamo_dpd layout settings of both grades
# ---------------------------------------------------------------------------

# Read after config.tcl at every grade. The second revision's layouts are
# made afresh at both grades from the same outline and spare settings.

# ===========================================================================
# Floorplan
# ===========================================================================

# Release 1.3.1's die and pin places at both grades, from the base grade's
# routed DEF (run TE2), so that either grade drops into its place
source flow/bayamo_dpd/grade_1229_outline.tcl

# ===========================================================================
# Spare cells
# ===========================================================================

# Release 1.2's clusters (kinds and tie cells from the level's spare
# settings) go in at global placement, before the tree, on a checkerboard
# of 14 um: every point of the core lies within 14 um of a lattice point and
# a cluster's cells within about 3 um of it, so every cell is within about
# 17 um of each kind against the 20 um bar of the spare distance check.
# Clusters stay fixed once placement is done, and the finish stage writes
# the spare list beside the final DEF.
source flow/bayamo_dpd/spares.tcl
set flow(spare_pitch)  14.0
set flow(spare_reach)  17.0
set flow(spare_extra)  20
set flow(spare_margin) 0.5
set flow(spare_width)  2.2
lappend flow(hooks,place_global)   flow/common/hooks/spares_place.tcl
lappend flow(hooks,place_end)      flow/common/hooks/spares_fix.tcl
lappend flow(hooks,finish_written) flow/common/hooks/spares_list.tcl

# ===========================================================================
# Scan enable
# ===========================================================================

# scan_en: the synchronizers on a tap of their own and a delay chain ahead
# of the SE tree (release 1.1's fix of the rise hold after capture)
set flow(scan_en_sync_loads) {u_occ_tx.u_sync_mode.stage1[1]$_DFF_P_ u_occ_orx.u_sync_mode.stage1[1]$_DFF_P_}
set flow(scan_en_delay)      {BUFx2_ASAP7_75t_R 6}
