# ---------------------------------------------------------------------------
# grade_periods.tcl : tx_clk and orx_clk periods of the speed grade
# ---------------------------------------------------------------------------

# Run by tclsh with GRADE in the environment, as the constraints read it.
# Prints the two periods in ps, then the tx_clk period of the testbenches.
source [file dirname [info script]]/../constraints/grade.sdc

# The gate-level and RTL testbenches keep every tx_clk edge on a multiple of
# 4 ps, so that the hclk (odd) and scan_clk (2 mod 4) edges never meet one.
# Their tx_clk period is the grade's, rounded down to a multiple of 8 ps:
# 904 ps in the base grade and 808 ps in the 1228.8 MHz grade, the period
# that the grade's design files give sign-off's testbench.
set bench_tx_period [expr {8 * int(floor($grade_tx_period / 8.0))}]

puts "$grade_tx_period $grade_orx_period $bench_tx_period"
