# ---------------------------------------------------------------------------
# boundary.sdc : port drivers and loads of bayamo_dpd
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
