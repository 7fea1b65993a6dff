# ---------------------------------------------------------------------------
# grade_1229.tcl : bayamo_dpd settings of the 1228.8 MHz grade
# ---------------------------------------------------------------------------

# Read after config.tcl when GRADE is 1229; only what differs from the base
# grade stands here.

# ===========================================================================
# Floorplan
# ===========================================================================

# The base grade's die and pin places, from its routed DEF (run TE2)
source flow/bayamo_dpd/grade_1229_outline.tcl

# ===========================================================================
# Placement and repair
# ===========================================================================

# Repair may also use SLVT cells, as synthesis does, on the paths that miss
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL*}

# scan_en: the synchronizers on a tap of their own and a delay chain ahead
# of the SE tree (release 1.1's fix of the rise hold after capture)
set flow(scan_en_sync_loads) {u_occ_tx.u_sync_mode.stage1[1]$_DFF_P_ u_occ_orx.u_sync_mode.stage1[1]$_DFF_P_}
set flow(scan_en_delay)      {BUFx2_ASAP7_75t_R 6}

# ===========================================================================
# Fill
# ===========================================================================

# SLVT rows take SLVT fill, as each threshold takes its own
lappend flow(fill_cells) FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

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
# Views
# ===========================================================================

# Guards of the timing views over flat timing (flow/common/views.tcl). With
# the base grade's, the hand-off check found the grade's setup arcs up to
# 0.92 ps (TT), its early clock-to-output up to 1.18 ps (FF) and its late
# clock-to-output up to 0.35 ps (SS) optimistic; the check guard goes from
# 3.0 to 4.0 ps, the late share from 0.3% to 0.5% and the early one from
# 0.7% to 1.25%. An early share of 1.5% put one SS arc 10.33 ps above flat
# timing, past the hand-off's 10 ps margin, while FF kept +1.13 ps.
set flow(view_guard) {0.005 0.0 0.0125 4.0}
