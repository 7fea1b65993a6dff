# ---------------------------------------------------------------------------
# crossings.sdc : bounds between the asynchronous clocks
# ---------------------------------------------------------------------------

# Every path between two trees ends in a synchronizer or in data that a
# synchronized handshake holds still. Each is bounded by the period of the
# faster clock, so a word settles before its request has passed the two
# synchronizer stages. Hold is cut because the edges have no relation.

# ==== Functional mode ====
if {$mode eq "func"} {
  # The tx_clk and orx_clk trees are asynchronous, bounded by the tx_clk period
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks tx_clk_occ] -to [get_clocks orx_clk_occ]
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks orx_clk_occ] -to [get_clocks tx_clk_occ]
  set_false_path -hold -from [get_clocks tx_clk_occ] -to [get_clocks orx_clk_occ]
  set_false_path -hold -from [get_clocks orx_clk_occ] -to [get_clocks tx_clk_occ]

  # The tx_clk and hclk trees are asynchronous, bounded by the tx_clk period
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks tx_clk_occ] -to [get_clocks hclk_root]
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks hclk_root] -to [get_clocks tx_clk_occ]
  set_false_path -hold -from [get_clocks tx_clk_occ] -to [get_clocks hclk_root]
  set_false_path -hold -from [get_clocks hclk_root] -to [get_clocks tx_clk_occ]

  # The orx_clk and hclk trees are asynchronous, bounded by the orx_clk period
  set_max_delay 1808.44 -ignore_clock_latency -from [get_clocks orx_clk_occ] -to [get_clocks hclk_root]
  set_max_delay 1808.44 -ignore_clock_latency -from [get_clocks hclk_root] -to [get_clocks orx_clk_occ]
  set_false_path -hold -from [get_clocks orx_clk_occ] -to [get_clocks hclk_root]
  set_false_path -hold -from [get_clocks hclk_root] -to [get_clocks orx_clk_occ]
}

# ==== Capture ====
# The fast trees take their own pulses and the hclk tree takes scan_clk, so
# the register block's crossings run from and to scan_clk.
if {$mode eq "capture"} {
  # The tx_clk and orx_clk trees are asynchronous, bounded by the tx_clk period
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks tx_clk_occ] -to [get_clocks orx_clk_occ]
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks orx_clk_occ] -to [get_clocks tx_clk_occ]
  set_false_path -hold -from [get_clocks tx_clk_occ] -to [get_clocks orx_clk_occ]
  set_false_path -hold -from [get_clocks orx_clk_occ] -to [get_clocks tx_clk_occ]

  # The tx_clk and hclk trees are asynchronous, bounded by the tx_clk period
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks tx_clk_occ] -to [get_clocks scan_clk_hclk]
  set_max_delay 904.22 -ignore_clock_latency -from [get_clocks scan_clk_hclk] -to [get_clocks tx_clk_occ]
  set_false_path -hold -from [get_clocks tx_clk_occ] -to [get_clocks scan_clk_hclk]
  set_false_path -hold -from [get_clocks scan_clk_hclk] -to [get_clocks tx_clk_occ]

  # The orx_clk and hclk trees are asynchronous, bounded by the orx_clk period
  set_max_delay 1808.44 -ignore_clock_latency -from [get_clocks orx_clk_occ] -to [get_clocks scan_clk_hclk]
  set_max_delay 1808.44 -ignore_clock_latency -from [get_clocks scan_clk_hclk] -to [get_clocks orx_clk_occ]
  set_false_path -hold -from [get_clocks orx_clk_occ] -to [get_clocks scan_clk_hclk]
  set_false_path -hold -from [get_clocks scan_clk_hclk] -to [get_clocks orx_clk_occ]
}

# In shift every tree carries scan_clk, and the fast clocks and hclk clock
# only the controllers' own registers, so no path runs between clocks.
