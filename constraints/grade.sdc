# ---------------------------------------------------------------------------
# grade.sdc : clock periods and setup uncertainties of each speed grade
# ---------------------------------------------------------------------------

# The one place where a speed grade's tx_clk and orx_clk stand, in ps. Every
# figure that follows a period (the crossings' bounds, the port budgets that
# are a share of a period, the scan_en timing) is computed from these, so
# that one set of constraints serves each grade. The grade is named by the
# Tcl or environment variable GRADE (sign-off's [[mode]] vars, the flow's
# environment); without one it is the base grade. hclk and scan_clk are the
# same in every grade. Setup uncertainty is 3% of each period.
if {[info exists ::GRADE] && $::GRADE ne ""} {
  set speed_grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set speed_grade $::env(GRADE)
} else {
  set speed_grade base
}

switch -- $speed_grade {
  base {
    # Base grade: tx_clk 1105.92 MHz, orx_clk 552.96 MHz
    set grade_tx_period  904.22
    set grade_orx_period 1808.44
    set grade_tx_setup   27.13
    set grade_orx_setup  54.26
  }
  1229 {
    # 1228.8 MHz grade: tx_clk 1228.8 MHz, orx_clk 614.4 MHz
    set grade_tx_period  813.80
    set grade_orx_period 1627.60
    set grade_tx_setup   24.42
    set grade_orx_setup  48.83
  }
  default {
    error "grade.sdc: no speed grade '$speed_grade'"
  }
}

# A share of a period, to the hundredth of a ps as the budgets are written
proc period_share {period share} {
  format %.2f [expr {$period * $share}]
}
