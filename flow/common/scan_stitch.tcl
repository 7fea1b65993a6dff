# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location after global placement
# ---------------------------------------------------------------------------

# Settings of the level (config.tcl):
#   flow(scan_chains)       number of chains, on scan_in[i] and scan_out[i]
#   flow(scan_domains)      clock name, then the port or instance at its root,
#                           in the order that the chains follow
#   flow(scan_no_end)       name patterns of flops that may not end a chain
#   flow(scan_blocks)       block master, then the chain file of its level

set db_block   [ord::get_db_block]
set db         [ord::get_db]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set lockup     [$db findMaster DLLx1_ASAP7_75t_R]
set domains    [dict keys $flow(scan_domains)]

# ===========================================================================
# Clock domains
# ===========================================================================

# The net at each root, and the domain that each root stands for
set root_net  [dict create]
set root_name [dict create]
dict for {clock root} $flow(scan_domains) {
  lassign $root kind name
  if {$kind eq "port"} {
    set net [[$db_block findBTerm $name] getNet]
  } else {
    set net {}
    foreach iterm [[$db_block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  dict set root_net  $clock $net
  dict set root_name $clock [$net getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Back from a clock pin through buffers and inverters to a root net
proc clock_domain {iterm} {
  global root_name
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    dict for {clock name} $root_name {
      if {[$net getName] eq $name} {
        return $clock
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ===========================================================================
# Scan cells and block segments
# ===========================================================================

# A unit is a flop or a block's segment: {kind name first last length x y}
set pool [dict create]
foreach clock $domains {
  dict set pool $clock {}
}
set unknown {}
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_domain [$inst findITerm CLK]]
  if {$clock eq ""} {
    lappend unknown [$inst getName]
    continue
  }
  lassign [centre $inst] x y
  dict lappend pool $clock [list flop [$inst getName] $clock $clock 1 $x $y]
}
if {[llength $unknown] > 0} {
  error "scan_stitch: [llength $unknown] scan flops reach no clock root, first [lindex $unknown 0]"
}

# Segments of hardened blocks, read from the chain file of their level
proc read_segments {file} {
  set segments {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) +(\S+) +(\S+) +cells (\d+) +lockups (\d+) +parity (\d) +clocks (\S+)} $line \
           -> index port_in port_out cells lockups parity clocks]} {
      set current $index
      dict set segments $index [dict create in $port_in out $port_out cells $cells parity $parity \
                                  clocks [split $clocks ,] list {}]
    } elseif {[regexp {^ +\d+ +(\S+) +(\S+) +(\S+) +(\d)$} $line -> cell master clock inversion]} {
      dict with segments $current {
        lappend list [list $cell $master $clock $inversion]
      }
    }
  }
  close $handle
  return $segments
}

set segments {}
set segment_cells [dict create]
foreach {master file} $flow(scan_blocks) {
  set chains [read_segments $file]
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [centre $inst] x y
    # The block's own clock pins tell which of its clocks each top domain is
    set rename [dict create]
    foreach clock $domains {
      set iterm [$inst findITerm $clock]
      if {$iterm ne "NULL"} {
        dict set rename $clock [clock_domain $iterm]
      }
    }
    dict for {index chain} $chains {
      set clocks [lmap clock [dict get $chain clocks] { dict get $rename $clock }]
      set name [$inst getName]/$index
      lappend segments [list segment $name [lindex $clocks 0] [lindex $clocks end] [dict get $chain cells] $x $y]
      dict set segment_cells $name [dict create inst $inst chain $chain rename $rename]
    }
  }
}

# ===========================================================================
# Order by location
# ===========================================================================

# Boustrophedon over strips of the core, so that a run of the order stays
# close together and each hop is short
set core       [$db_block getCoreArea]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set core_x1    [expr {[$core xMax] / double($dbu)}]
set core_y1    [expr {[$core yMax] / double($dbu)}]
set flop_count 0
dict for {clock units} $pool {
  incr flop_count [llength $units]
}
set strip [expr {max(2.0, 1.5 * sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / max(1, $flop_count)))}]

proc strip_key {unit} {
  global strip core_x0 core_x1 core_y0
  lassign $unit kind name first last length x y
  set band [expr {int(($y - $core_y0) / $strip)}]
  set along [expr {$band % 2 ? $core_x1 - $x : $x - $core_x0}]
  expr {$band * 1e5 + $along}
}

dict for {clock units} $pool {
  set keyed [lmap unit $units { list [strip_key $unit] $unit }]
  dict set pool $clock [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
}

set rank [dict create]
set index 0
foreach clock $domains {
  dict set rank $clock $index
  incr index
}
set segments [lsort -command {apply {{a b} {
  upvar #0 rank rank
  foreach field {2 3 1} {
    set left  [lindex $a $field]
    set right [lindex $b $field]
    if {$field != 1} {
      set left  [dict get $rank $left]
      set right [dict get $rank $right]
    }
    if {$left ne $right} {
      return [expr {$left < $right ? -1 : 1}]
    }
  }
  return 0
}}} $segments]

# ===========================================================================
# Chains
# ===========================================================================

set total $flop_count
foreach segment $segments {
  incr total [lindex $segment 4]
}
set chain_count $flow(scan_chains)
set target [expr {double($total) / $chain_count}]
if {[llength $segments] > $chain_count} {
  error "scan_stitch: [llength $segments] segments for $chain_count chains"
}

# Each segment ends a chain that flops of its first clock fill up ahead of
# it, so that no scan-in port drives a block's pin straight
set chains {}
foreach segment $segments {
  set clock [lindex $segment 2]
  set room  [expr {max(0, int(round($target)) - [lindex $segment 4])}]
  set units [dict get $pool $clock]
  set take  [expr {min($room, [llength $units])}]
  lappend chains [concat [lrange $units 0 [expr {$take - 1}]] [list $segment]]
  dict set pool $clock [lrange $units $take end]
}

# The rest is cut into equal runs. A cut within 5% of a chain from a clock
# boundary moves onto it, which saves a lockup latch.
set rest {}
set bounds {}
foreach clock $domains {
  set rest [concat $rest [dict get $pool $clock]]
  lappend bounds [llength $rest]
}
set runs [expr {$chain_count - [llength $chains]}]
set cuts {0}
for {set k 1} {$k < $runs} {incr k} {
  set cut [expr {int(round($k * [llength $rest] / double($runs)))}]
  foreach bound $bounds {
    if {abs($cut - $bound) <= 0.05 * $target && $bound > [lindex $cuts end]} {
      set cut $bound
    }
  }
  lappend cuts $cut
}
lappend cuts [llength $rest]
for {set k 0} {$k < $runs} {incr k} {
  lappend chains [lrange $rest [lindex $cuts $k] [expr {[lindex $cuts $k+1] - 1}]]
}

# Chains in clock order: first clock, then last, segments ahead
set keyed {}
set index 0
foreach chain $chains {
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set has_segment [expr {[lsearch -index 0 $chain segment] >= 0}]
  lappend keyed [list [dict get $rank [lindex $head 2]] [dict get $rank [lindex $tail 3]] \
                   [expr {$has_segment ? 0 : 1}] $index $chain]
  incr index
}
set chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
             [lsort -integer -index 3 $keyed]]]] { lindex $entry 4 }]

# No chain ends on a synchronizer's first stage, nor on a register that a
# crossing starts from: such a flop trades places with the nearest plain
# flop of its clock ahead of it
proc no_end {unit} {
  global flow
  if {[lindex $unit 0] ne "flop"} {
    return 0
  }
  foreach pattern $flow(scan_no_end) {
    if {[string match $pattern [lindex $unit 1]]} {
      return 1
    }
  }
  return 0
}

set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[no_end [lindex $chain $last]]} {
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      set unit [lindex $chain $k]
      if {[lindex $unit 0] eq "flop" && ![no_end $unit]
          && [lindex $unit 2] eq [lindex $chain $last 2]} {
        set chain [lreplace $chain $k $k [lindex $chain $last]]
        set chain [lreplace $chain $last $last $unit]
        break
      }
    }
  }
  set chain
}]

# ===========================================================================
# Wiring
# ===========================================================================

proc port_net {name} {
  global db_block
  set bterm [$db_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 1} {
    return $old
  }
  $bterm disconnect
  set net [odb::dbNet_create $db_block scan_port_[string map {[ _ ] {}} $name]]
  $bterm connect $net
  return $net
}

proc output_net {iterm name} {
  global db_block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block $name]
    $iterm connect $net
  }
  return $net
}

# A lockup latch holds the last bit of the earlier clock for half its
# period, clocked by that clock's root so that the tree takes it in
proc add_lockup {chain_index count from_clock previous next} {
  global db_block lockup root_net dbu
  set name scan_lockup_${chain_index}_$count
  set latch [odb::dbInst_create $db_block $lockup $name]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [dict get $root_net $from_clock]
  set out [odb::dbNet_create $db_block ${name}_q]
  [$latch findITerm Q] connect $out
  lassign $next x y
  $latch setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $latch setPlacementStatus PLACED
  return $out
}

set report [open $results/scan_chains.txt w]
puts $report "# $block scan chains, stitched by location after global placement"
puts $report "# chain N  scan-in  scan-out  cells  lockups  parity  clocks"
puts $report "#   position  cell  master  clock  inversion (from scan-in to this cell's input)"

set index 0
set lockups 0
foreach chain $chains {
  set port_in  scan_in\[$index\]
  set port_out scan_out\[$index\]
  set net [port_net $port_in]
  set cells {}
  set inversion 0
  set clock [lindex $chain 0 2]
  set clocks [list $clock]
  set latches 0
  foreach unit $chain {
    lassign $unit kind name first last length x y
    if {$first ne $clock} {
      set net [add_lockup $index $latches $clock $net [list $x $y]]
      lappend cells [list scan_lockup_${index}_$latches DLLx1_ASAP7_75t_R $clock $inversion]
      incr latches
      set clock $first
      lappend clocks $clock
    }
    if {$kind eq "flop"} {
      set inst [$db_block findInst $name]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      lappend cells [list [string map [list \\ {}] $name] [[$inst getMaster] getName] $clock $inversion]
      set net [output_net [$inst findITerm QN] ${name}_qn]
      set inversion [expr {1 - $inversion}]
    } else {
      set segment [dict get $segment_cells $name]
      set inst    [dict get $segment inst]
      set part    [dict get $segment chain]
      set rename  [dict get $segment rename]
      set pin_in  [$inst findITerm [dict get $part in]]
      $pin_in disconnect
      $pin_in connect $net
      foreach cell [dict get $part list] {
        lassign $cell cell_name master cell_clock cell_inversion
        lappend cells [list [$inst getName]/$cell_name $master [dict get $rename $cell_clock] \
                         [expr {$inversion ^ $cell_inversion}]]
      }
      set pin_out [$inst findITerm [dict get $part out]]
      $pin_out disconnect
      set net [odb::dbNet_create $db_block scan_[string map {/ _} $name]_out]
      $pin_out connect $net
      set inversion [expr {$inversion ^ [dict get $part parity]}]
      set clock $last
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
    }
  }

  # The chain's last net drives the scan-out port
  set bterm [$db_block findBTerm $port_out]
  $bterm disconnect
  $bterm connect $net
  incr lockups $latches

  # The header counts the branches' lockup latches too, as the list does
  set flops 0
  set chain_latches 0
  foreach cell $cells {
    if {[string match DLL* [lindex $cell 1]]} {
      incr chain_latches
    } else {
      incr flops
    }
  }
  puts $report [format "chain %d  %s  %s  cells %d  lockups %d  parity %d  clocks %s" \
                  $index $port_in $port_out $flops $chain_latches $inversion [join $clocks ,]]
  set position 0
  foreach cell $cells {
    puts $report [format "  %5d  %s  %s  %s  %d" $position {*}$cell]
    incr position
  }
  incr index
}
close $report

# The ties and buffers that drove the scan outputs and block inputs in the
# netlist are left without loads, and go
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$db_block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    if {[llength $iterms] > 1 || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set driver [[lindex $iterms 0] getInst]
    if {[regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}

puts "scan_stitch: $index chains, $total flops, $lockups lockup latches, $removed dead cells removed"
