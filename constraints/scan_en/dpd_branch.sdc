# ---------------------------------------------------------------------------
# dpd_branch.sdc : scan_en timed as a signal in the branch
# ---------------------------------------------------------------------------

# Read after the mode's own SDC (shift or capture), once for each pass of
# scripts/scan_en_timing.tcl. The input delays are the top's side of the
# branch boundary in bayamo_dpd.sdc, counted from the edge at the branch's
# clock port.

# ==== Tester timing ====
set scan_period 10000.00
if {![info exists scan_en_gap]} {
  set scan_en_gap [expr {3 * $grade_orx_period}]
}
set scan_en_after [expr {$scan_period / 2}]

# scan_en is the signal under test here, not a mode constant
unset_case_analysis [get_ports scan_en]

# ==== Shift ====
# Half of each window is the branch's
if {$scan_en_pass eq "shift"} {
  set_input_delay -clock scan_clk -max -rise [expr {$scan_period - $scan_en_gap / 2}] [get_ports scan_en]
  set_input_delay -clock scan_clk -min -fall [expr {$scan_en_after / 2}] [get_ports scan_en]
}

# ==== Capture pulses ====
# Edge 0 stands for the edge before the first pulse, so the fall arrives
# half of the 11 periods ahead of the first pulse. The rise arrives no
# earlier than 200 ps after the last pulse at the clock port.
foreach {pulse_pass port_clock pulse_period} [list tx tx_clk $grade_tx_period orx orx_clk $grade_orx_period] {
  if {$scan_en_pass ne $pulse_pass} {
    continue
  }
  set_input_delay -clock $port_clock -max -fall [expr {$pulse_period - 11 * $pulse_period / 2}] [get_ports scan_en]
  set_input_delay -clock $port_clock -min -rise 200.00 [get_ports scan_en]
}
