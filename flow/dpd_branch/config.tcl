# ---------------------------------------------------------------------------
# config.tcl : dpd_branch settings by stage
# ---------------------------------------------------------------------------

# ===========================================================================
# Floorplan
# ===========================================================================

# Two copies stack on the top's east edge, so the height is fixed and the
# width follows from the synthesized area.
set flow(core_height)   45.09
set flow(core_margin)   1.08
set flow(utilization)   0.55
set flow(macro_halo)    1.0
# The channel keeps both tables' pins between the same M5 tracks: with
# 5.0 um an M5 track fell inside the second table's pins, and its vias
# broke the M4 spacing to the table's supply bars.
set flow(table_channel) 5.032
set flow(west_channel)  3.0
set flow(tap_distance)  25

# Pins on M4 alone: the peaking copy is mirrored about x, and no offset
# puts mirrored M4 and M6 pins on the top's tracks at once
set flow(pin_layers_h)  {M4}
# One track apart, so that the write port fits below the tables
set flow(pin_spacing)   1
set flow(pin_layers_v)  {M5}

# ===========================================================================
# Power grid
# ===========================================================================

set flow(supply_pins)   M6

# ===========================================================================
# Scan
# ===========================================================================

set flow(scan_exclude)  {}

# Four segments for the top's chains. Each clock is named with its root,
# in the order that the segments follow.
set flow(scan_chains)       4
set flow(scan_domains)      {tx_clk {port tx_clk} orx_clk {port orx_clk}}
set flow(scan_no_end)       {*.stage1*}
set flow(scan_blocks)       {}
set flow(port_buffer)       BUFx4_ASAP7_75t_R
set flow(clock_legs)        {}

# ===========================================================================
# Placement
# ===========================================================================

set flow(signal_layers) M2-M6
set flow(clock_layers)  M4-M6
set flow(density)       0.70
set flow(setup_margin)  0
# Repair keeps to the flops with scan twins and to LVT and RVT. SLVT
# stays out until a path needs it, within 28% of the cells.
set flow(dont_use)      {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL* *_SL}

# ===========================================================================
# Clock tree
# ===========================================================================

# LVT buffers keep the insertion delay down. The skew aim leaves room for
# the routes under the 80 ps limit.
set flow(cts_buffers)          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set flow(cts_root_buffer)      BUFx16f_ASAP7_75t_L
set flow(cts_max_skew)         30
set flow(cts_max_slew)         40
set flow(cts_ndr)              half
set flow(cts_cluster_size)     24
set flow(cts_cluster_diameter) 20
set flow(memory_clock_pins)    {clk rclk wclk}
# Clock gates that the tree takes off and hangs back above its leaves
set flow(clock_gate_names)     {*u_cg_*}
# A gate's cell by the number of buffers that it drives, and the buffer
# that each memory pin or cluster of registers behind it gets
set flow(clock_gate_cells)     {1 ICGx2_ASAP7_75t_L 4 ICGx4_ASAP7_75t_L 99 ICGx5_ASAP7_75t_L}
set flow(gate_leaf_buffer)     BUFx6f_ASAP7_75t_L
# Clocks whose leaves are brought to their mean arrival, and the lead
# past which a leaf gets a delay buffer of about 24 ps: at 18 ps the
# grade's free orx_clk registers took two and led the shift mean by 27 ps
set flow(cts_level_clocks)     {tx_clk orx_clk}
set flow(cts_leaf_lead)        20
set flow(block_pin_delays)     {}
set flow(block_pin_buffer)     BUFx2_ASAP7_75t_L
# In shift the top's scan clock enters at both clock ports, so both trees
# are brought to one mean arrival, to within one delay buffer
set flow(cts_balance)          {tx_clk orx_clk}
set flow(cts_balance_buffer)   BUFx4_ASAP7_75t_R
set flow(cts_balance_step)     12
set flow(hold_margin)          10

# ===========================================================================
# Routing and fill
# ===========================================================================

set flow(route_layers)         M2-M6
set flow(route_adjustment)     0.25
set flow(route_iterations)     64
set flow(pin_strip)            0.1
# Each threshold has its own fill, since a gap takes the implant of its row
set flow(fill_cells)           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

