# ---------------------------------------------------------------------------
# cts.tcl : clock trees, constraints on the built tree, repair
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_design place

set db_block [ord::get_db_block]

# ===========================================================================
# Memories off the tree
# ===========================================================================

# The tree builder would give the memories a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off now
# and hung on the register tree once it stands.
set memory_clocks {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macros} {
    continue
  }
  foreach pin $flow(memory_clock_pins) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend memory_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ===========================================================================
# Trees
# ===========================================================================

clock_tree_synthesis \
  -buf_list   $flow(cts_buffers) \
  -root_buf   $flow(cts_root_buffer) \
  -max_skew   $flow(cts_max_skew) \
  -max_slew   $flow(cts_max_slew) \
  -apply_ndr  $flow(cts_ndr) \
  -sink_clustering_size         $flow(cts_cluster_size) \
  -sink_clustering_max_diameter $flow(cts_cluster_diameter)

# ===========================================================================
# Memories onto the register tree
# ===========================================================================

# A memory clock pin loads as much as fifty flops, so it gets a buffer of
# its own beside the nearest leaf buffer of its tree, on the same input.
# It is then clocked with the registers around it, and no leaf is slowed.
proc leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set count 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  lassign [pin_centre $iterm] x y
  set best {}
  set best_distance inf
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $root
    continue
  }
  set input [[$best findITerm A] getNet]
  set name  clkbuf_memory_$count
  set buffer [odb::dbInst_create $db_block [$best getMaster] $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $db_block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Just outside the memory's edge that holds the pin
  set box [[$iterm getInst] getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 2000}]
  } else {
    set x [expr {[$box xMax] + 1000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, beside [$best getName]"
  incr count
}
detailed_placement

# ===========================================================================
# Constraints on the built tree
# ===========================================================================

# The port budgets count from the mean arrival of each clock, which the
# constraints can only find once the tree stands, so they are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Trees that share the test clock
# ===========================================================================

# In shift one test clock drives the trees named here, and its port
# registers are judged against one mean. The earlier trees are delayed
# at their roots by buffers until every mean lies within one buffer.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}

foreach round {1 2 3 4 5 6 7 8} {
  set means [dict create]
  foreach clock $flow(cts_balance) {
    dict set means $clock [mean_arrival $clock]
  }
  if {[dict size $means] < 2} {
    break
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set moved 0
  dict for {clock mean} $means {
    if {$latest - $mean > $flow(cts_balance_step)} {
      set port [get_ports $clock]
      set net [get_name [get_nets -of_objects $port]]
      set buffer [insert_buffer -buffer_cell $flow(cts_balance_buffer) -net $net -buffer_name ${clock}_delay]
      set_dont_touch $buffer
      incr moved
    }
  }
  puts "cts: round $round, mean arrivals $means"
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_stage cts_tree
stage_hooks cts_tree

# ===========================================================================
# Repair
# ===========================================================================

# scan_en is held by case analysis in every mode, and keeps its tree only
# if its net is repaired too
repair_design_scan_free
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
stage_hooks cts_end
check_placement

# ===========================================================================
# Results
# ===========================================================================

estimate_parasitics -placement
report_stage cts
report_clock_skew > $results/cts_skew.rpt
report_units $results/cts_units.rpt $results/synth_insts.txt
write_db  $results/cts.odb
write_def $results/cts.def
