# ---------------------------------------------------------------------------
# clocks.sdc : clocks and uncertainty of dpd_branch
# ---------------------------------------------------------------------------

# The speed grade's periods and uncertainties
source [file dirname [info script]]/../grade.sdc

if {$mode eq "shift"} {
  # ==== Test clock ====
  # The top's controllers put scan_clk on both trees, so one clock enters at
  # both ports, at the tester's 10 ns
  create_clock -name scan_clk -period 10000.00 [get_ports {tx_clk orx_clk}]
  set_clock_uncertainty -setup 300.00 [get_clocks scan_clk]
} else {
  # ==== Functional clocks ====
  create_clock -name tx_clk  -period $grade_tx_period  [get_ports tx_clk]
  create_clock -name orx_clk -period $grade_orx_period [get_ports orx_clk]
  set_clock_uncertainty -setup $grade_tx_setup [get_clocks tx_clk]
  set_clock_uncertainty -setup $grade_orx_setup [get_clocks orx_clk]
}

set_clock_uncertainty -hold 8.00 [all_clocks]
