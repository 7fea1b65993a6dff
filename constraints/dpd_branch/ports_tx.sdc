# ---------------------------------------------------------------------------
# ports_tx.sdc : datapath, configuration and state ports of dpd_branch
# ---------------------------------------------------------------------------

set tx_inputs  [get_ports {tx_srst in_valid in_x[*] in_e18[*] in_bank in_use cfg_*}]
set tx_outputs [get_ports {out_valid out_data[*] trap_state[*] therm_state[*]}]

# ==== Boundary budgets ====
# Every port is registered on its side of the edge, so each side gets half
# of the period of the clock on the tx_clk port.
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set budget  5000.00
} else {
  set outside [at_mean_arrival tx_clk]
  set budget  [period_share $grade_tx_period 0.5]
}

set_input_delay  {*}$outside -max $budget $tx_inputs
set_input_delay  {*}$outside -min 0.00    $tx_inputs
set_output_delay {*}$outside -max $budget $tx_outputs
set_output_delay {*}$outside -min 0.00    $tx_outputs
