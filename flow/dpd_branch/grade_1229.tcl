# ---------------------------------------------------------------------------
# grade_1229.tcl : dpd_branch settings of the 1228.8 MHz grade
# ---------------------------------------------------------------------------

# Read after config.tcl and revision2.tcl when GRADE is 1229; only what
# differs from the base grade stands here.

# ===========================================================================
# Placement and repair
# ===========================================================================

# Repair may also use SLVT cells, as synthesis does, on the paths that miss
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL*}

# ===========================================================================
# Clock tree
# ===========================================================================

# The grade's orx_clk tree drifts later than its tx_clk tree between the
# tree and the final report (by 15.6 ps when laid out from 34ca98d: orx_clk
# +30.8 ps, tx_clk +15.2 ps at SS). At a step of 12 ps its lead of 15.6 ps
# at the tree took a root buffer, and after routing its port registers
# stood 26.5 ps behind the shift mean, past the 25 ps of the clock
# targets. A lead under 16 ps is left to that drift.
set flow(cts_balance_step) 16

# ===========================================================================
# Fill
# ===========================================================================

# SLVT rows take SLVT fill, as each threshold takes its own
lappend flow(fill_cells) FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ===========================================================================
# Views
# ===========================================================================

# Guards of the timing views over flat timing (flow/common/views.tcl). With
# the base grade's, the hand-off check found the grade's setup arcs up to
# 0.23 ps and its late clock-to-output up to 0.03 ps optimistic (SS); the
# check guard goes from 1.0 to 1.5 ps and the late arcs take 0.2%.
set flow(view_guard) {0.002 0.0 0.015 1.5}
