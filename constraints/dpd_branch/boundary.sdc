# ---------------------------------------------------------------------------
# boundary.sdc : port drivers and loads of dpd_branch
# ---------------------------------------------------------------------------

# The timing views are written without these drivers, or every arc of a
# view would carry the driver's delay once more at the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
