# ---------------------------------------------------------------------------
# grade_1229.tcl : dpd_branch settings of the 1228.8 MHz grade
# ---------------------------------------------------------------------------

# Read after config.tcl when GRADE is 1229; only what differs from the base
# grade stands here.

# ===========================================================================
# Floorplan
# ===========================================================================

# The base grade's die and pin places, from its routed DEF (run F8)
source flow/dpd_branch/grade_1229_outline.tcl

# ===========================================================================
# Placement and repair
# ===========================================================================

# Repair may also use SLVT cells, as synthesis does, on the paths that miss
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL*}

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
source flow/dpd_branch/spares.tcl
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
# 0.23 ps and its late clock-to-output up to 0.03 ps optimistic (SS); the
# check guard goes from 1.0 to 1.5 ps and the late arcs take 0.2%.
set flow(view_guard) {0.002 0.0 0.015 1.5}
