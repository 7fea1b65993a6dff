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
