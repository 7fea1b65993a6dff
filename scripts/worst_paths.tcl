# ---------------------------------------------------------------------------
# worst_paths.tcl : the worst setup paths of each clock at SS, by unit
# ---------------------------------------------------------------------------

# Run by the layout tool on a stage's database (STAGE, with the flow's
# environment). For each clock, the WORST endpoints' paths at SS, one line
# each: slack, start, end, and the unit of each (the first two levels of
# the instance name), with the logic depth and the path's cell delay.
source flow/common/setup.tcl
read_design $::env(STAGE)
if {$::clock_tree_built} {
  read_spef -quiet $results/$::env(STAGE).spef
} else {
  estimate_parasitics -placement
}

set count [expr {[info exists ::env(WORST)] ? $::env(WORST) : 20}]
proc unit_of {name} {
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] <= 1} {
    return "(level)"
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

set out [open $results/$::env(STAGE)_worst.rpt w]
puts $out "# $block, stage $::env(STAGE), grade $grade: the $count worst setup endpoints of each clock at SS"
puts $out [format "%-10s %8s %6s %-28s %-28s %s" clock slack_ps depth start_unit end_unit endpoint]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -corner SS \
               -group_path_count $count -endpoint_path_count 1]
  foreach path $paths {
    set points [$path points]
    set start [get_full_name [[lindex $points 0] pin]]
    set end   [get_full_name [[lindex $points end] pin]]
    set depth [expr {([llength $points] - 1) / 2}]
    puts $out [format "%-10s %8.1f %6d %-28s %-28s %s" $name [expr {[$path slack] * 1e12}] $depth \
                 [unit_of $start] [unit_of $end] $end]
  }
}
close $out
puts "worst_paths: $results/$::env(STAGE)_worst.rpt"
