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
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks tx_clk_occ] -to [get_clocks orx_clk_occ]
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks orx_clk_occ] -to [get_clocks tx_clk_occ]
  set_false_path -hold -from [get_clocks tx_clk_occ] -to [get_clocks orx_clk_occ]
  set_false_path -hold -from [get_clocks orx_clk_occ] -to [get_clocks tx_clk_occ]

  # The tx_clk and hclk trees are asynchronous, bounded by the tx_clk period
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks tx_clk_occ] -to [get_clocks hclk_root]
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks hclk_root] -to [get_clocks tx_clk_occ]
  set_false_path -hold -from [get_clocks tx_clk_occ] -to [get_clocks hclk_root]
  set_false_path -hold -from [get_clocks hclk_root] -to [get_clocks tx_clk_occ]

  # The orx_clk and hclk trees are asynchronous, bounded by the orx_clk period
  set_max_delay $grade_orx_period -ignore_clock_latency -from [get_clocks orx_clk_occ] -to [get_clocks hclk_root]
  set_max_delay $grade_orx_period -ignore_clock_latency -from [get_clocks hclk_root] -to [get_clocks orx_clk_occ]
  set_false_path -hold -from [get_clocks orx_clk_occ] -to [get_clocks hclk_root]
  set_false_path -hold -from [get_clocks hclk_root] -to [get_clocks orx_clk_occ]
}

# ==== Capture ====
# The fast trees take their own pulses and the hclk tree takes scan_clk, so
# the register block's crossings run from and to scan_clk.
if {$mode eq "capture"} {
  # The tx_clk and orx_clk trees are asynchronous, bounded by the tx_clk period
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks tx_clk_occ] -to [get_clocks orx_clk_occ]
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks orx_clk_occ] -to [get_clocks tx_clk_occ]
  set_false_path -hold -from [get_clocks tx_clk_occ] -to [get_clocks orx_clk_occ]
  set_false_path -hold -from [get_clocks orx_clk_occ] -to [get_clocks tx_clk_occ]

  # The tx_clk and hclk trees are asynchronous, bounded by the tx_clk period
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks tx_clk_occ] -to [get_clocks scan_clk_hclk]
  set_max_delay $grade_tx_period -ignore_clock_latency -from [get_clocks scan_clk_hclk] -to [get_clocks tx_clk_occ]
  set_false_path -hold -from [get_clocks tx_clk_occ] -to [get_clocks scan_clk_hclk]
  set_false_path -hold -from [get_clocks scan_clk_hclk] -to [get_clocks tx_clk_occ]

  # The orx_clk and hclk trees are asynchronous, bounded by the orx_clk period
  set_max_delay $grade_orx_period -ignore_clock_latency -from [get_clocks orx_clk_occ] -to [get_clocks scan_clk_hclk]
  set_max_delay $grade_orx_period -ignore_clock_latency -from [get_clocks scan_clk_hclk] -to [get_clocks orx_clk_occ]
  set_false_path -hold -from [get_clocks orx_clk_occ] -to [get_clocks scan_clk_hclk]
  set_false_path -hold -from [get_clocks scan_clk_hclk] -to [get_clocks orx_clk_occ]
}

# ==== Shift ====
# Every tree carries scan_clk in shift, and the paths between the trees are
# timed on one clock. scan_en holds each scan flop on SI, so a crossing that
# ends on a scan flop's D pin captures nothing and its hold is cut. The
# chain check (scripts/check_chains.py) proves on the layout that every SE
# pin hangs on the scan_en port through buffers alone, not inverted. Hops
# of the chains end on SI pins and lockup latches and keep their checks, as
# do flops without scan.
if {$mode eq "shift"} {
  # D pins of the scan flops on one tree
  proc scan_data_pins {clock} {
    set flops [all_registers -clock [get_clocks $clock] -edge_triggered -cells]
    set scan_flops [get_cells -of_objects [get_pins -of_objects $flops -filter "name == SI"]]
    set pins [get_pins -of_objects $scan_flops -filter "name == D"]
    if {[llength $pins] == 0} {
      error "crossings.sdc: no scan flop on $clock"
    }
    return $pins
  }

  # Into the tx_clk tree
  set_false_path -hold -from [get_clocks {scan_clk_orx scan_clk_hclk}] -to [scan_data_pins scan_clk_tx]
  # Into the orx_clk tree
  set_false_path -hold -from [get_clocks {scan_clk_tx scan_clk_hclk}] -to [scan_data_pins scan_clk_orx]
  # Into the hclk tree
  set_false_path -hold -from [get_clocks {scan_clk_tx scan_clk_orx}] -to [scan_data_pins scan_clk_hclk]
}
