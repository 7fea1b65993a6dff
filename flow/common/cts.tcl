# ---------------------------------------------------------------------------
# cts.tcl : clock trees, constraints on the built tree, repair
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_design place

set db_block [ord::get_db_block]

# ===========================================================================
# Clock gates off the tree
# ===========================================================================

# A gate and everything that it clocks leave the tree for now. The gate
# goes back one level above the leaves, with a buffer of its own for each
# memory pin and each cluster of registers behind it, so that its sinks
# keep the stage count of the free ones. Driving a memory pin or a leaf of
# flops itself, a gate took 100 to 185 ps at SS.
set clock_gates {}
foreach inst [$db_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] ||
      ![string match $flow(clock_gate_names) [$inst getName]]} {
    continue
  }
  set clock_in  [$inst findITerm CLK]
  set gated_net [[$inst findITerm GCLK] getNet]
  set root [$clock_in getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  $clock_in disconnect
  lappend clock_gates [list $inst $root $gated_net $sinks]
}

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

# ===========================================================================
# Clock gates onto the tree
# ===========================================================================

# Sinks split in halves across their longer side until each part fits a
# leaf of the tree builder's size
proc sink_clusters {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [pin_centre $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
         [sink_clusters [lrange $sorted $half end] $size]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set gate_count 0
foreach entry $clock_gates {
  lassign $entry gate root gated_net sinks
  lassign [centre_of $sinks] x y

  # Tap: the input of the leaf buffer's driver nearest to the sinks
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
    error "cts: no leaf of [$root getName] for the gate [$gate getName]"
  }
  set tap [[$best findITerm A] getNet]
  set parent [driver_of $tap]
  if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
    set tap [[$parent findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $tap
  set leaf_master [[ord::get_db] findMaster $flow(gate_leaf_buffer)]

  # A buffer for each memory pin, beside the pin, and one for each cluster
  # of registers, at its centre
  set memory_pins {}
  set registers {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] in $macros} {
      lappend memory_pins $iterm
    } else {
      lappend registers $iterm
    }
  }
  set groups {}
  foreach iterm $memory_pins {
    lappend groups [list $iterm]
  }
  if {[llength $registers] > 0} {
    set groups [concat $groups [sink_clusters $registers $flow(cts_cluster_size)]]
  }
  set index 0
  set buffers {}
  foreach group $groups {
    set name clkbuf_gate_${gate_count}_$index
    set buffer [odb::dbInst_create $db_block $leaf_master $name]
    [$buffer findITerm A] connect $gated_net
    set net [odb::dbNet_create $db_block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lassign [centre_of $group] group_x group_y
    if {[llength $group] == 1 && [[[[lindex $group 0] getInst] getMaster] getName] in $macros} {
      set box [[[lindex $group 0] getInst] getBBox]
      if {$group_x - [$box xMin] < [$box xMax] - $group_x} {
        set group_x [expr {[$box xMin] - 2000}]
      } else {
        set group_x [expr {[$box xMax] + 1000}]
      }
    }
    $buffer setLocation $group_x $group_y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr index
  }

  # A gate drives its buffers in about a leaf buffer's delay only when it
  # is sized for their number
  foreach {most master} $flow(clock_gate_cells) {
    if {[llength $buffers] <= $most} {
      break
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $master]

  # The gate sits among its buffers, which it then reaches on short wires
  set sum_x 0
  set sum_y 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    incr sum_x $buffer_x
    incr sum_y $buffer_y
  }
  set gate_x [expr {$sum_x / [llength $buffers]}]
  set gate_y [expr {$sum_y / [llength $buffers]}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  puts "cts: gate [$gate getName] ($master) on [$tap getName] (above [$best getName]), [llength $memory_pins] memory pins and\
        [llength $registers] registers on $index buffers"
  incr gate_count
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
# Leaves ahead of the mean
# ===========================================================================

# Ports and skew are judged from each clock's mean arrival. Where a gated
# bank holds most of a clock's registers (the table write port's on the
# branch's orx_clk), the few free ones sit a stage ahead of the mean, and
# a gated bank tapped above a deep tree can sit ahead of the free leaves.
# A leaf whose registers arrive well ahead of the mean gets one delay
# buffer, and only where the buffer brings it closer: at a lead of a step
# (12 ps), its 24 ps put the branch's Theta accumulator, a port register,
# 23 ps behind the mean, and a second buffer on the branch's free orx_clk
# registers put them 27 ps behind the shift mean, where both trees carry
# scan_clk. Leaves with memory or hardened-block clock pins are left alone.
proc leaf_arrivals {clock} {
  set leaves [dict create]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    set total [expr {$total + $arrival}]
    incr count
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $arrival
  }
  list [expr {$count ? $total / $count : 0.0}] $leaves
}

proc has_macro_load {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set leaf_delays 0
foreach round {1} {
  set moved 0
  foreach clock $flow(cts_level_clocks) {
    lassign [leaf_arrivals $clock] mean leaves
    dict for {net arrivals} $leaves {
      set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$mean - $leaf_mean < $flow(cts_leaf_lead) || [has_macro_load $net]} {
        continue
      }
      set name leaf_delay_$leaf_delays
      set loads [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
      set loads [get_pins -quiet [lmap pin $loads {expr {[get_full_name [get_nets -of_objects $pin]] eq $net ? [get_full_name $pin] : [continue]}}]]
      set buffer [insert_buffer -buffer_cell $flow(cts_balance_buffer) -load_pins $loads -buffer_name $name -net_name ${name}_net]
      set_dont_touch $buffer
      puts "cts: round $round, $clock leaf $net ([llength $arrivals] registers) at [format %.1f $leaf_mean] ps,\
            mean [format %.1f $mean] ps: delayed by $name"
      incr leaf_delays
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# ===========================================================================
# Hardened blocks behind the level's mean
# ===========================================================================

# The tree takes a block's clock pin for a sink with part of the block's
# own tree, so the block's port registers can sit far ahead of the
# level's mean. Each clock pin named here gets this many delay buffers.
foreach {pin_name stages} $flow(block_pin_delays) {
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $macros} {
      continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name [$inst getName]_${pin_name}_delay_$stage
      set buffer [insert_buffer -buffer_cell $flow(block_pin_buffer) -load_pins [get_pins [$inst getName]/$pin_name] \
                    -buffer_name $name -net_name ${name}_net]
      set_dont_touch $buffer
      puts "cts: $name ahead of [$inst getName]/$pin_name"
    }
  }
}
if {[llength $flow(block_pin_delays)] > 0} {
  detailed_placement
  estimate_parasitics -placement
}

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
