# ---------------------------------------------------------------------------
# crossings.sdc : bounds between tx_clk and orx_clk in dpd_branch
# ---------------------------------------------------------------------------

# The tables are the only functional crossing, and the macros hold it. The
# last chain segment adds the other: its lockup latch passes from tx_clk to
# orx_clk flops. No path runs from orx_clk to tx_clk. In shift one clock
# drives both trees, so there is nothing to bound.
if {$mode ne "shift"} {
  # tx_clk to orx_clk is asynchronous, bounded by the tx_clk period
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks orx_clk]
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks orx_clk]
}
