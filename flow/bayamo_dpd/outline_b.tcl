# ---------------------------------------------------------------------------
# outline_b.tcl : bayamo_dpd settings in outline B, the SoC's 1.2:1 slot
# ---------------------------------------------------------------------------

# Read last, when OUTLINE is B (level bayamo_dpd_b), after config.tcl,
# revision2.tcl and any grade's file; only what differs from outline A
# stands here. Outline B is at the base grade only.

# ===========================================================================
# Outline
# ===========================================================================

# Release 1.3.1's die and pin places are outline A's; outline B finds its
# own (specification, section on outline B)
unset -nocomplain flow(outline_die) flow(outline_pins) flow(outline_dbu)

# The slot: at most 153.0 by 128.0 um and 19,500 um2, 1.2:1 within 1%,
# with the synthesized cell area of all levels plus the memories at 53% to
# 54% of the die, computed over the die as outline A computes it. Sized at
# 53% exactly, the die snaps up to 152.93 by 127.44 um, 52.9%: the target
# is set at 53.2%, which snaps to 152.604 by 127.17 um, 53.1%.
set flow(aspect)              1.2
set flow(utilization)         0.532
set flow(slot)                {153.0 128.0 19500.0}
set flow(floorplan_script)    flow/bayamo_dpd/floorplan_b.tcl

# Outline A's gap between the two branches (two channels and the space
# that its die height leaves), kept between the copies of the stack
set flow(branch_gap)          5.64

# Space east of each transmit capture, for its pins
set flow(capture_channel)     6.0

# ===========================================================================
# Placement
# ===========================================================================

# No placement region. Placement puts the engine's sample fetch and
# alignment units (about 960 um2) in the north band, next to the transmit
# and observation captures, and the orx_clk tree still met the 350 ps cap
# in the clock-tree trial. A region holding the engine in the west column
# (flow/bayamo_dpd/engine_region.tcl, with flow(engine_cells) set and the
# hook listed under flow(hooks,floorplan_end)) pushed the input stage and
# the transmit capture into the band, and global route stopped on
# overflow; with those two held in the column as well, the column's logic
# spilled over the branches and global route stopped again (release 1.5
# run record).
set flow(engine_cells)        {}
