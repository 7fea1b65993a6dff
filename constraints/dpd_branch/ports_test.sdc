# ---------------------------------------------------------------------------
# ports_test.sdc : chain segment ports of dpd_branch
# ---------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ==== Segment ends ====
# Outside shift the segment ends are held to tx_clk, which clocks most of
# the branch's flops.
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
} else {
  set outside [at_mean_arrival tx_clk]
}

set_input_delay  {*}$outside -max 452.11 $scan_inputs
set_input_delay  {*}$outside -min 0.00   $scan_inputs
set_output_delay {*}$outside -max 452.11 $scan_outputs
set_output_delay {*}$outside -min 0.00   $scan_outputs
