# ---------------------------------------------------------------------------
# clocks.sdc : clocks and uncertainty of bayamo_dpd
# ---------------------------------------------------------------------------

# ==== Clock ports ====
# The speed grade's periods and uncertainties
source [file dirname [info script]]/../grade.sdc

create_clock -name tx_clk  -period $grade_tx_period  [get_ports tx_clk]
create_clock -name orx_clk -period $grade_orx_period [get_ports orx_clk]
create_clock -name hclk    -period 2500.00 [get_ports hclk]

if {$mode ne "func"} {
  create_clock -name scan_clk -period 10000.00 [get_ports scan_clk]
}

# ==== Tree roots ====
# Each tree starts at the AND-OR clock mux of its controller. The clock that
# the mode selects there is named apart from the one that runs the
# controller's own registers, and takes only the mux path as its latency.
if {$mode eq "shift"} {
  # scan_clk shifts the chains on the tx_clk tree
  create_generated_clock -name scan_clk_tx -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins {u_occ_tx.u_mux.u_mux/Y}]
  # scan_clk shifts the chains on the orx_clk tree
  create_generated_clock -name scan_clk_orx -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins {u_occ_orx.u_mux.u_mux/Y}]
} else {
  # The gated tx_clk drives the tx_clk tree, with the two pulses in capture
  create_generated_clock -name tx_clk_occ -source [get_ports tx_clk] -divide_by 1 -combinational [get_pins {u_occ_tx.u_mux.u_mux/Y}]
  # The gated orx_clk drives the orx_clk tree, with the two pulses in capture
  create_generated_clock -name orx_clk_occ -source [get_ports orx_clk] -divide_by 1 -combinational [get_pins {u_occ_orx.u_mux.u_mux/Y}]
}

if {$mode eq "func"} {
  # The gated hclk drives the hclk tree
  create_generated_clock -name hclk_root -source [get_ports hclk] -divide_by 1 -combinational [get_pins {u_hclk_root.u_mux.u_mux/Y}]
} else {
  # scan_clk drives the hclk tree in both test modes
  create_generated_clock -name scan_clk_hclk -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins {u_hclk_root.u_mux.u_mux/Y}]
}

# ==== Uncertainty ====
set_clock_uncertainty -setup $grade_tx_setup  [get_clocks {tx_clk*}]
set_clock_uncertainty -setup $grade_orx_setup  [get_clocks {orx_clk*}]
set_clock_uncertainty -setup 75.00  [get_clocks {hclk*}]
if {$mode ne "func"} {
  set_clock_uncertainty -setup 300.00 [get_clocks {scan_clk*}]
}
set_clock_uncertainty -hold 8.00 [all_clocks]
