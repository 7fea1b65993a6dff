# ---------------------------------------------------------------------------
# branch_inputs.tcl : the worst setup paths into each branch's inputs, by clock
# ---------------------------------------------------------------------------

# Run by the layout tool on a stage's database (STAGE, with the flow's
# environment, in func mode). For each branch copy and each clock, the
# COUNT worst setup paths at SS that end on the copy's input pins, one
# line each: slack, the pin group (the name without its bit) and the
# start. The table write port (tw_*) is orx_clk's, the samples and
# configuration tx_clk's.
source flow/common/setup.tcl
read_design $::env(STAGE)
# The final layout's extraction is the views' (views_spef.tcl)
if {$::clock_tree_built} {
  read_spef [expr {$::env(STAGE) eq "final" ? "$results/views.spef" : "$results/$::env(STAGE).spef"}]
} else {
  estimate_parasitics -placement
}

set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
set out [open $results/$::env(STAGE)_branch_inputs.rpt w]
puts $out "# $block, stage $::env(STAGE): the $count worst setup paths at SS into each branch copy's inputs, by clock"
puts $out [format "%-14s %-12s %8s %-18s %s" copy clock slack_ps pins start]
set found 0
foreach copy {u_branch_main u_branch_peak} {
  set pins [get_pins -quiet $copy/*]
  foreach clock [all_clocks] {
    set paths [find_timing_paths -to $pins -path_group [get_name $clock] -path_delay max -corner SS \
                 -group_path_count $count -endpoint_path_count 1]
    foreach path $paths {
      set points [$path points]
      set end [get_full_name [[lindex $points end] pin]]
      regsub {\[[0-9]+\]$} [lindex [split $end /] end] {} group
      puts $out [format "%-14s %-12s %8.1f %-18s %s" $copy [get_name $clock] [expr {[$path slack] * 1e12}] \
                   $group [get_full_name [[lindex $points 0] pin]]]
      incr found
    }
  }
}
close $out
if {$found == 0} {
  error "branch_inputs: no path ends on a branch input"
}
puts "branch_inputs: $found paths in $results/$::env(STAGE)_branch_inputs.rpt"
