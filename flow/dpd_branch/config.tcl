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
set flow(table_channel) 5.0
set flow(west_channel)  3.0
set flow(tap_distance)  25

set flow(pin_layers_h)  {M4 M6}
set flow(pin_layers_v)  {M5}

# ===========================================================================
# Power grid
# ===========================================================================

set flow(supply_pins)   M6

# ===========================================================================
# Scan
# ===========================================================================

set flow(scan_exclude)  {}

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
