# ---------------------------------------------------------------------------
# ports_tx.sdc : sample input, branch outputs and tx_rst_n
# ---------------------------------------------------------------------------

set tx_inputs  [get_ports {s_axis_tx_tvalid s_axis_tx_tdata[*]}]
set tx_outputs [get_ports {m_axis_main_* m_axis_peak_*}]

# ==== Stream budgets ====
if {$mode eq "shift"} {
  set outside      [at_mean_arrival scan_clk_tx]
  set input_delay  3000.00
  set output_delay 3000.00
} else {
  set outside      [at_mean_arrival tx_clk_occ]
  set input_delay  405.00
  set output_delay 360.00
}

set_input_delay  {*}$outside -max $input_delay  $tx_inputs
set_input_delay  {*}$outside -min 0.00          $tx_inputs
set_output_delay {*}$outside -max $output_delay $tx_outputs
set_output_delay {*}$outside -min 0.00          $tx_outputs

# ==== Reset ====
# tx_rst_n may change at any time, so it has no hold check. Its synchronizers
# on the tx_clk and orx_clk trees must see it within one tx_clk period.
set_max_delay $grade_tx_period -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports tx_rst_n]
