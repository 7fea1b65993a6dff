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

# The grade's orx_clk tree leads its tx_clk tree at the tree and drifts
# later by the final report. Laid out from 34ca98d, its lead of 15.6 ps took
# the root buffer, a BUFx4 of about 24 ps, and after routing its port
# registers stood 26.5 ps behind the shift mean, past the 25 ps of the
# clock targets (run QF6); without the buffer the top's tree put them
# 33.9 ps behind its own mean (run QT8). The LVT BUFx4f is about 0.6
# times the RVT BUFx4's delay at SS from 5 to 20 fF, about 10 ps less.
set flow(cts_balance_buffer) BUFx4f_ASAP7_75t_L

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
