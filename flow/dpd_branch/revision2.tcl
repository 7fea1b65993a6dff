# ---------------------------------------------------------------------------
# revision2.tcl : dpd_branch layout settings of both grades
# ---------------------------------------------------------------------------

# Read after config.tcl at every grade. The second revision's layouts are
# made afresh at both grades from the same outline and spare settings.

# ===========================================================================
# Floorplan
# ===========================================================================

# Release 1.3.1's die and pin places at both grades, from the base grade's
# routed DEF (run F8), so that either grade drops into its place
source flow/dpd_branch/grade_1229_outline.tcl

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
