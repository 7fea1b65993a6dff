# ---------------------------------------------------------------------------
# config.tcl : bayamo_dpd settings by stage
# ---------------------------------------------------------------------------

# ===========================================================================
# Floorplan
# ===========================================================================

# The die holds the synthesized cells of both levels and all nine
# memories at 53%, as a 1.8:1 rectangle. A margin of one row keeps the
# core's share within a point of the die's.
set flow(aspect)              1.8
set flow(utilization)         0.53
set flow(core_margin)         0.27
set flow(macro_halo)          1.0
set flow(branch_halo)         1.0
set flow(branch_edge_channel) 1.62
set flow(edge_channel)        3.0
set flow(observation_channel) 10.0
set flow(master_channel)      14.0
set flow(tap_distance)        25

set flow(pin_layers_h)        {M4 M6}
set flow(pin_layers_v)        {M5}
set flow(pin_spacing)         2

# ===========================================================================
# Power grid
# ===========================================================================

set flow(supply_pins)         M7
# M5 straps over the memories at four times the core's density: with the
# core's 5.4 um the transmit capture pair dropped 2.4%, over the top's 2%
set flow(memory_strap_pitch)  1.35

# ===========================================================================
# Scan
# ===========================================================================

# The clock controllers' registers are never scanned
set flow(scan_exclude)        {u_occ_tx.* u_occ_orx.* u_hclk_root.*}

# Sixteen chains, tx_clk first, then orx_clk and hclk, each clock named
# with the clock mux at its root. The branches' segments are read from
# the branch's own chain file.
set flow(scan_chains)         16
set flow(scan_domains)        {tx_clk  {inst u_occ_tx.u_mux.u_mux}
                               orx_clk {inst u_occ_orx.u_mux.u_mux}
                               hclk    {inst u_hclk_root.u_mux.u_mux}}
# A chain ends neither on a synchronizer's first stage nor on a register
# that a listed crossing starts from, which would reach scan_out unqualified
set flow(scan_no_end)         {*.stage1* u_regs.u_send_tx.* u_regs.u_send_orx.* u_regs.cmd_* u_regs.win_*
                               u_shadow_tx.* u_shadow_orx.* u_engine.cmd_* u_engine.engine_idle*
                               u_engine.u_window.win_* u_engine.cap_req* u_engine.sw_* u_engine.u_align.lag*
                               u_tx_capture.cap_* u_tx_capture.theta_* u_tx_front.sw_ack*
                               u_tx_front.active_bank* u_tx_front.tables_valid*}
set flow(scan_blocks)         [list dpd_branch $::env(BRANCH_DIR)/scan_chains.txt]
set flow(port_buffer)         BUFx4_ASAP7_75t_R
# scan_clk reaches the three clock muxes in the middle of the die from the
# north edge, about 55 um, and in shift it counts into both trees' insertion
set flow(clock_legs)          {scan_clk BUFx16f_ASAP7_75t_L}

# ===========================================================================
# Placement
# ===========================================================================

set flow(signal_layers)       M2-M7
set flow(clock_layers)        M4-M7
set flow(density)             0.70
set flow(setup_margin)        0
# Repair keeps to the flops with scan twins and to LVT and RVT. SLVT
# stays out until a path needs it, within 28% of the cells.
set flow(dont_use)            {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL* *_SL}

# ===========================================================================
# Clock tree
# ===========================================================================

# Each tree starts at its controller's clock mux and reaches the branches'
# clock pins, whose own trees the timing views carry.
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
set flow(cts_level_clocks)     {}
set flow(cts_leaf_lead)        20
# The branches' free orx_clk registers lead their own mean by 20 ps, and
# with the top's tree they stood 33.8 ps ahead of the top's mean, past the
# 25 ps port spread. Each branch's orx_clk pin waits one buffer: with
# BUFx4 (25 ps) its latest port registers came 27.2 ps behind the mean.
# On the branch's views with the 1.5 ps check guard the tree trial put
# them 25.7 ps ahead to 2.9 ps behind the top's mean with one LVT BUFx2
# (final layout 20.9 ps), and two put the final layout 27.2 ps behind.
# The RVT BUFx2 is 6 to 7 ps slower at the pin's few fF. Laid out from
# 705eac7 with it, the branch's port registers (26.4 ps apart, run F13)
# came 0.9 ps ahead of the top's mean to 25.5 ps behind it, so the LVT
# BUFx2 goes back in, for about 7 ps ahead to 19 ps behind.
set flow(block_pin_delays)     {orx_clk 1}
set flow(block_pin_buffer)     BUFx2_ASAP7_75t_L

# Guards of the timing views over flat timing (flow/common/views.tcl). On
# run TE9 the hand-off check found the top's setup arcs up to 0.14 ps and
# its early clock-to-output arcs up to 0.31 ps (FF) optimistic with
# release 1.4's guards: the check guard goes from 3.5 to 4.0 ps, and 0.5 ps
# comes off every early arc. The grade and outline B set their own.
set flow(view_guard)           {0.003 0.0 0.009 4.0 0.5}
# The trees carry generated clocks of their own in every mode, so none is
# balanced against another
set flow(cts_balance)          {}
set flow(cts_balance_buffer)   BUFx4_ASAP7_75t_R
set flow(cts_balance_step)     12
set flow(block_clock_pins)     {tx_clk orx_clk}
set flow(hold_margin)          10

# ===========================================================================
# Routing and fill
# ===========================================================================

set flow(route_layers)         M2-M7
set flow(route_adjustment)     0.25
set flow(route_iterations)     64
set flow(pin_strip)            0.1
# Each threshold has its own fill, since a gap takes the implant of its row
set flow(fill_cells)           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

