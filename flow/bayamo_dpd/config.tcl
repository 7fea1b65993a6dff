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
set flow(edge_channel)        3.0
set flow(observation_channel) 10.0
set flow(master_channel)      14.0
set flow(tap_distance)        25

set flow(pin_layers_h)        {M4 M6}
set flow(pin_layers_v)        {M5}

# ===========================================================================
# Power grid
# ===========================================================================

set flow(supply_pins)         M7

# ===========================================================================
# Scan
# ===========================================================================

# The clock controllers' registers are never scanned
set flow(scan_exclude)        {u_occ_tx.* u_occ_orx.* u_hclk_root.*}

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
