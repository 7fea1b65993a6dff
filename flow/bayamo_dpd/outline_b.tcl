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
# 54% of the die, computed over the die as outline A computes it. A die
# sized at 53% exactly can snap up to rows and sites that leave it under
# 53%, so the target is 53.2%: 152.928 by 127.44 um, 53.03%.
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

# ===========================================================================
# Clock tree
# ===========================================================================

# scan_en reaches the main branch's pin by a short arm of its tree here,
# beside the port: laid out from 34ca98d with outline A's pin delays, its
# rise after the last capture pulse came 18.1 ps early for the branch's
# hold at FF (16.8 ps for orx_clk), where outline A keeps 75 ps and more.
# Four buffers of about 10.7 ps at FF go ahead of each branch's scan_en
# pin, besides outline A's one at its orx_clk pin. These delays were
# sized with the RVT BUFx2 (run OB6).
set flow(block_pin_delays)    {orx_clk 1 scan_en 4}
set flow(block_pin_buffer)    BUFx2_ASAP7_75t_R

# ===========================================================================
# Views
# ===========================================================================

# Guards of the timing views over flat timing (flow/common/views.tcl). With
# outline A's ({0.003 0.0 0.009 3.5}) the hand-off check found outline B's
# setup arcs up to 0.24 ps (TT) and its early clock-to-output arcs up to
# 1.48 ps (TT, hclk's outputs, arrivals of 180 to 340 ps) optimistic, while
# the tx_clk and orx_clk scan outputs (450 to 660 ps) came up to 8.0 ps
# pessimistic (SS), so a larger early share alone would pass the 10 ps
# margin there. The early share falls to 0.4% and 4.0 ps come off every
# early arc, which by those residuals leaves each early arc 1.3 to 8.7 ps
# pessimistic; the check guard rises by 0.5 ps.
set flow(view_guard)          {0.003 0.0 0.004 4.0 4.0}
