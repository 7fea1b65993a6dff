# ---------------------------------------------------------------------------
# crossings.sdc : bounds between tx_clk and orx_clk in dpd_branch
# ---------------------------------------------------------------------------

# The tables are the only functional crossing, and the macros hold it. The
# chain segments add the others: lockup latches between domains and the
# segment ends, which are held to tx_clk. In shift one clock drives both
# trees, so there is nothing to bound.
if {$mode ne "shift"} {
  # tx_clk and orx_clk are asynchronous, bounded by the tx_clk period
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks orx_clk]
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks orx_clk] -to [get_clocks tx_clk]
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks orx_clk]
  set_false_path -hold -from [get_clocks orx_clk] -to [get_clocks tx_clk]
}
