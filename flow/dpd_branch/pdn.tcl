# ---------------------------------------------------------------------------
# pdn.tcl : dpd_branch power grid, supply pins on M6
# ---------------------------------------------------------------------------

# The top joins the M6 straps from its M7
core_grid $flow(supply_pins)
pdngen
