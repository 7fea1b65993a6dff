# ---------------------------------------------------------------------------
# bayamo_dpd.sdc : scan_en timed as a signal at the top
# ---------------------------------------------------------------------------

# Read after the mode's own SDC (shift or capture), once for each pass of
# scripts/scan_en_timing.tcl. The check sets scan_en_pass, scan_en_views
# (1 with the branch's Liberty views) and, in capture, the synchronizer
# figures sync_early and sync_late of each controller.

# ==== Tester timing ====
# scan_clk stays low for three orx_clk periods after scan_en changes, and
# scan_en changes only while scan_clk is low, so no earlier than half a
# scan_clk period after its last rising edge
set scan_period 10000.00
if {![info exists scan_en_gap]} {
  set scan_en_gap [expr {3 * $grade_orx_period}]
}
set scan_en_after [expr {$scan_period / 2}]

# scan_en is the signal under test here, not a mode constant
unset_case_analysis [get_ports scan_en]

# ==== Branch boundary ====
# The branch takes half of each window and the top the other half. The
# rise after capture has no window to share, so the top must bring it to a
# branch pin at least 200 ps after the last pulse reaches the branch's
# clock pin, which covers the branch's own clock insertion and hold.
set branch_rise_after_pulse 200.00

# A data check takes its setup against the same edge of the clock pin and
# its hold against the data launched one period later, so each share is
# moved by one period of the clock at the pin
proc branch_boundary {clock_pin period setup hold} {
  foreach branch {u_branch_main u_branch_peak} {
    set_data_check -rise_from [get_pins $branch/$clock_pin] -to [get_pins $branch/scan_en] \
      -setup [expr {$setup - $period}]
    set_data_check -rise_from [get_pins $branch/$clock_pin] -to [get_pins $branch/scan_en] \
      -hold [expr {$hold + $period}]
  }
}

# ==== Shift ====
# Rise: scan_en must be at every SE pin before the first shift edge. Fall:
# it must not reach an SE pin before the last shift edge has been taken.
if {$scan_en_pass eq "shift"} {
  set_input_delay -clock scan_clk -max -rise [expr {$scan_period - $scan_en_gap}] [get_ports scan_en]
  set_input_delay -clock scan_clk -min -fall $scan_en_after [get_ports scan_en]
  if {$scan_en_views} {
    foreach clock_pin {tx_clk orx_clk} {
      branch_boundary $clock_pin $scan_period [expr {$scan_en_gap / 2}] [expr {$scan_en_after / 2}]
    }
  }
}

# ==== Capture pulses ====
# Edge 0 of the port clock stands for the controller's edge A, the first
# that takes the fall into its synchronizer, and the pulses come at A+11
# and A+12 (controller testbench, pulse position check). The fall comes
# sync_early before A at the latest for the earliest pulses, so it is
# launched from edge A+10 and captured at A+11 without a multicycle path.
# The rise comes 13 periods after the fall, so no earlier than sync_late
# before the last pulse, and is held against that same edge.
foreach {pulse_pass port_clock pulse_period} [list tx tx_clk $grade_tx_period orx orx_clk $grade_orx_period] {
  if {$scan_en_pass ne $pulse_pass} {
    continue
  }
  set early [dict get $sync_early $pulse_pass]
  set late  [dict get $sync_late $pulse_pass]
  set_input_delay -clock $port_clock -max -fall [expr {-(10 * $pulse_period + $early)}] [get_ports scan_en]
  set_input_delay -clock $port_clock -min -rise [expr {-$late}] [get_ports scan_en]
  if {$scan_en_views} {
    branch_boundary $port_clock $pulse_period [expr {11 * $pulse_period / 2}] $branch_rise_after_pulse
  }
}

# ==== Capture on scan_clk ====
# The hclk tree takes scan_clk in capture, so its window is that of shift
if {$scan_en_pass eq "hclk"} {
  set_input_delay -clock scan_clk -max -fall [expr {$scan_period - $scan_en_gap}] [get_ports scan_en]
  set_input_delay -clock scan_clk -min -rise $scan_en_after [get_ports scan_en]
}

# ==== Synchronizers ====
# Each controller's first stage is measured against its own port clock,
# without uncertainty, for sync_early and sync_late
foreach {sync_pass port_clock} {sync_tx tx_clk sync_orx orx_clk} {
  if {$scan_en_pass eq $sync_pass} {
    set_input_delay -clock $port_clock 0.00 [get_ports scan_en]
    set_clock_uncertainty -setup 0.00 [get_clocks $port_clock]
    set_clock_uncertainty -hold 0.00 [get_clocks $port_clock]
  }
}
