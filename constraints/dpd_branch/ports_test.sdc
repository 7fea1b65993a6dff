# ---------------------------------------------------------------------------
# ports_test.sdc : chain segment ports of dpd_branch
# ---------------------------------------------------------------------------

# ==== Segment ends ====
# Each segment port is timed against the clock of the flop that it meets:
# scan_in against the segment's first clock, scan_out against its last. The
# chain description file gives each segment's clocks, and
# scripts/check_chains.py holds the layout to the table below. In shift one
# clock enters at both clock ports. Budgets are half the clock's period.
set chain_first {tx_clk {0 1 2 3}}
set chain_last  {tx_clk {0 1 2} orx_clk {3}}

if {$mode eq "shift"} {
  set tree_clock {tx_clk scan_clk orx_clk scan_clk}
  set budget     {tx_clk 5000.00 orx_clk 5000.00}
} else {
  set tree_clock {tx_clk tx_clk orx_clk orx_clk}
  set budget     [list tx_clk [period_share $grade_tx_period 0.5] orx_clk [period_share $grade_orx_period 0.5]]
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
