# ---------------------------------------------------------------------------
# ports_orx.sdc : table write port of dpd_branch
# ---------------------------------------------------------------------------

set orx_inputs [get_ports {orx_srst tw_en tw_addr[*] tw_gain[*] tw_sens[*]}]

# ==== Boundary budget ====
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set budget  5000.00
} else {
  set outside [at_mean_arrival orx_clk]
  set budget  [period_share $grade_orx_period 0.5]
}

set_input_delay {*}$outside -max $budget $orx_inputs
set_input_delay {*}$outside -min 0.00    $orx_inputs
