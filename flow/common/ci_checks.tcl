# ---------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks of a placed level
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_design place

set faults {}

# ===========================================================================
# Constraints
# ===========================================================================

# A constraint that matches nothing shows as a warning of read_sdc, which
# the make rule finds in this log. Unconstrained endpoints are counted here.
set report $results/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set in [open $report]
set text [read $in]
close $in
# The spare clusters' flops are tied off and clocked by nothing. An
# unclocked warning passes only if every pin that it lists is the clock
# pin of such a spare flop. The fault target names another prefix.
set spare_prefix spare_c
if {[info exists ::env(CI_SPARE_PREFIX)]} {
  set spare_prefix $::env(CI_SPARE_PREFIX)
}
set lines [split $text \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![regexp -nocase {(unconstrained|unclocked|no clock|loop|not connected)} $line] || ![regexp {[1-9]} $line]} {
    continue
  }
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count]} {
    set spares 0
    foreach pin [lrange $lines [expr {$index + 1}] [expr {$index + $count}]] {
      if {[regexp ^\\s*${spare_prefix}\\d+_dff_\\d+/CLK\\s*\$ $pin]} {
        incr spares
      }
    }
    if {$spares == $count} {
      puts "ci_checks: $count unclocked pins, each a spare flop's clock pin"
      continue
    }
  }
  lappend faults "constraints: $line"
}

# ===========================================================================
# Macros
# ===========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "macro $name is not fixed: [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ===========================================================================
# Placement and supplies
# ===========================================================================

if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results/ci_grid_$net.rpt} message]} {
    lappend faults "supply $net: $message"
  }
  set supply [$block findNet $net]
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] eq "[string map {VDD POWER VSS GROUND} $net]" && [$term getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[$mterm getName] is unconnected"
      }
    }
  }
}

# ===========================================================================
# Verdict
# ===========================================================================

foreach fault $faults {
  puts "CI FAULT $fault"
}
if {[llength $faults] > 0} {
  puts "CI CHECKS FAILED: [llength $faults] faults"
  exit 1
}
puts "CI CHECKS PASSED"
exit 0
