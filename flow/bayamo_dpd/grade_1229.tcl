# ---------------------------------------------------------------------------
# grade_1229.tcl : bayamo_dpd settings of the 1228.8 MHz grade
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

# The grade's branches' orx_clk port registers lie within 17 ps of the
# top's mean without a delay at their pins
set flow(block_pin_delays) {}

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
# 0.92 ps (TT), its early clock-to-output up to 1.18 ps (FF) and its late
# clock-to-output up to 0.35 ps (SS) optimistic; the check guard goes from
# 3.0 to 4.0 ps, the late share from 0.3% to 0.5% and the early one from
# 0.7% to 1.25%. An early share of 1.5% put one SS arc 10.33 ps above flat
# timing, past the hand-off's 10 ps margin, while FF kept +1.13 ps.
# Laid out from 705eac7 (run QT10), the setup arcs came up to 0.26 ps (SS)
# and 0.37 ps (TT) optimistic with 4.0 ps, so the check guard is 5.0 ps;
# the hold arcs stood at most 6.94 ps above flat timing.
set flow(view_guard) {0.005 0.0 0.0125 5.0}
