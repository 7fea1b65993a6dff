# ---------------------------------------------------------------------------
# ports_test.sdc : scan ports and capture pulse enables
# ---------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ==== Scan chain ends ====
# The chains run in domain order, tx_clk first, and each scan port is timed
# against the tree of the flop that it meets: scan_in against the chain's
# first clock, scan_out against its last. The chain description file gives
# each chain's clocks, and scripts/check_chains.py holds the layout to the
# table below. In shift every tree carries scan_clk; in capture the hclk tree
# does, and the tx_clk and orx_clk trees carry their pulses. Functional and
# capture budgets are 30% of the clock's period, shift budgets 30% of
# scan_clk's.
set chain_first {tx_clk {0 1 2 3 4 5 6 7 8} orx_clk {9 10 11 12 13 14} hclk {15}}
set chain_last  {tx_clk {0 1 2 3 4 5} orx_clk {6 7 8 9 10 11 12 13} hclk {14 15}}

if {$mode eq "func"} {
  set tree_clock {tx_clk tx_clk_occ orx_clk orx_clk_occ hclk hclk_root}
  set budget     [list tx_clk [period_share $grade_tx_period 0.3] orx_clk [period_share $grade_orx_period 0.3] hclk 750.00]
} elseif {$mode eq "shift"} {
  set tree_clock {tx_clk scan_clk_tx orx_clk scan_clk_orx hclk scan_clk_hclk}
  set budget     {tx_clk 3000.00 orx_clk 3000.00 hclk 3000.00}
} else {
  set tree_clock {tx_clk tx_clk_occ orx_clk orx_clk_occ hclk scan_clk_hclk}
  set budget     [list tx_clk [period_share $grade_tx_period 0.3] orx_clk [period_share $grade_orx_period 0.3] hclk 3000.00]
}

foreach {domain chains} $chain_first {
  set ports [get_ports [lmap i $chains {string cat "scan_in\[$i\]"}]]
  set outside [at_mean_arrival [dict get $tree_clock $domain]]
  set_input_delay {*}$outside -max [dict get $budget $domain] $ports
  set_input_delay {*}$outside -min 0.00 $ports
}
foreach {domain chains} $chain_last {
  set ports [get_ports [lmap i $chains {string cat "scan_out\[$i\]"}]]
  set outside [at_mean_arrival [dict get $tree_clock $domain]]
  set_output_delay {*}$outside -max [dict get $budget $domain] $ports
  set_output_delay {*}$outside -min 0.00 $ports
}

# ==== Capture pulse enables ====
# test_occ_en is set before test_mode rises and held for the whole test. Bit
# 0 is read on tx_clk and bit 1 on orx_clk, each bounded by its period and cut
# for hold.
set_max_delay $grade_tx_period -ignore_clock_latency -from [get_ports {test_occ_en[0]}]
set_max_delay $grade_orx_period -ignore_clock_latency -from [get_ports {test_occ_en[1]}]
set_false_path -hold -from [get_ports {test_occ_en[*]}]
