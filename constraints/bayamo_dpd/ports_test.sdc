# ---------------------------------------------------------------------------
# ports_test.sdc : scan ports and capture pulse enables
# ---------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ==== Scan chain ends ====
# The chains run in domain order, tx_clk first. Functional mode has no test
# clock, so the chain ends are held to the tx_clk tree there. In capture only
# the hclk tree carries scan_clk.
if {$mode eq "func"} {
  set outside [at_mean_arrival tx_clk_occ]
  set budget  271.27
} elseif {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk_tx]
  set budget  3000.00
} else {
  set outside [at_mean_arrival scan_clk_hclk]
  set budget  3000.00
}

set_input_delay  {*}$outside -max $budget $scan_inputs
set_input_delay  {*}$outside -min 0.00    $scan_inputs
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0.00    $scan_outputs

if {$mode eq "capture"} {
  # With scan_en low the at-speed flops load their functional inputs, and
  # the tester holds the scan inputs through a capture, so the paths from
  # them to the pulsed trees are bounded by one scan_clk period and not cut.
  set_max_delay 10000.00 -ignore_clock_latency -from $scan_inputs -to [get_clocks {tx_clk_occ orx_clk_occ}]
  set_false_path -hold -from $scan_inputs -to [get_clocks {tx_clk_occ orx_clk_occ}]
  # The chain outputs are observed only in shift, one scan_clk period after
  # the capture pulses at the earliest.
  set_max_delay 10000.00 -ignore_clock_latency -from [get_clocks {tx_clk_occ orx_clk_occ}] -to $scan_outputs
  set_false_path -hold -from [get_clocks {tx_clk_occ orx_clk_occ}] -to $scan_outputs
}

# ==== Capture pulse enables ====
# test_occ_en is set before test_mode rises and held for the whole test. Bit
# 0 is read on tx_clk and bit 1 on orx_clk, each bounded by its period and cut
# for hold.
set_max_delay 904.22 -ignore_clock_latency -from [get_ports {test_occ_en[0]}]
set_max_delay 1808.44 -ignore_clock_latency -from [get_ports {test_occ_en[1]}]
set_false_path -hold -from [get_ports {test_occ_en[*]}]
