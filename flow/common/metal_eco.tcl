# ---------------------------------------------------------------------------
# metal_eco.tcl : metal-only patch of a routed level onto its spares
# ---------------------------------------------------------------------------

# Every cell of the patch takes the nearest free spare of its kind, and no
# cell is added, removed or moved. Only connections change, and the nets
# that they touch are written out to be routed with every other net held.
source flow/common/setup.tcl
source flow/$block/spares.tcl
read_design base

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set reach    [expr {$::env(SPARE_REACH) * $dbu}]

set handle [open $::env(PATCH_FILE)]
set patch  [read $handle]
close $handle

# A grade whose spares go in at placement marks them and their tie nets
# dont_touch, and the database then refuses every connection to them. The
# mark is lifted for the edits and set again before the layout is written.
set untouched {}
foreach object [concat [$db_block getInsts] [$db_block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouched $object
  }
}

# ===========================================================================
# Names, nets and spares
# ===========================================================================

set inst_of [dict create]
foreach inst [$db_block getInsts] {
  dict set inst_of [string map [list \\ {}] [$inst getName]] $inst
}

proc inst_named {name} {
  global inst_of
  if {![dict exists $inst_of $name]} {
    error "metal_eco: no instance $name in the database"
  }
  dict get $inst_of $name
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "" && $net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc is_flow_buffer {inst} {
  expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![regexp {_[0-9]+_$} [$inst getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Kind of each master, the register of synthesis being the spare flop
set kind_of [dict create DFFHQNx1_ASAP7_75t_R DFF]
foreach {kind master count} $flow(spare_kinds) {
  dict set kind_of $master $kind
}

# The free spares, from the level's list
set free [dict create]
set spare_lines {}
set handle [open $::env(SPARES_IN)]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [llength $line] < 7} {
    lappend spare_lines $line
    continue
  }
  lassign $line name kind master cluster
  lappend spare_lines $line
  dict set free $name [list $kind $cluster [inst_named $name]]
}
close $handle

set used [dict create]
proc take_spare {kind x y what} {
  global free used reach dbu
  set best {}
  set best_distance 1e18
  dict for {name entry} $free {
    lassign $entry spare_kind cluster inst
    if {$spare_kind ne $kind} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    set nearest [expr {$best eq "" ? "none is left" : [format "the nearest is %.1f um away" [expr {$best_distance / $dbu}]]}]
    error [format "metal_eco: no free %s spare within %.1f um of (%.1f, %.1f) for %s; %s" $kind \
             [expr {$reach / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $what $nearest]
  }
  dict set used $best [lrange [dict get $free $best] 0 1]
  set inst [lindex [dict get $free $best] 2]
  dict unset free $best
  return $inst
}

# ===========================================================================
# Signals
# ===========================================================================

set new_nets [dict create]
proc patch_net {name} {
  global new_nets db_block
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $db_block $name]
  }
  dict get $new_nets $name
}

# A signal of the patch as a net of the database. An input port feeds
# its loads through the flow's port buffer where it has one.
proc signal_net {signal} {
  global db_block
  switch [lindex $signal 0] {
    net {
      return [patch_net [lindex $signal 1]]
    }
    port {
      set net [[$db_block findBTerm [lindex $signal 1]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [is_flow_buffer [lindex $loads 0]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
      }
      return $net
    }
    pin {
      set inst  [inst_named [lindex $signal 1]]
      set iterm [$inst findITerm [lindex $signal 2]]
      set net   [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block "metal_net_[$inst getId]_[lindex $signal 2]"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "metal_eco: unknown signal $signal"
}

# Where a signal stands: its driver, or nothing for a net of the patch
proc signal_point {signal} {
  global db_block
  switch [lindex $signal 0] {
    port {
      set box [[lindex [[$db_block findBTerm [lindex $signal 1]] getBPins] 0] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    pin {
      global inst_of
      if {[dict exists $inst_of [lindex $signal 1]]} {
        return [centre [dict get $inst_of [lindex $signal 1]]]
      }
    }
  }
  return {}
}

# ===========================================================================
# Targets
# ===========================================================================

# Each cell of the patch aims at the centre of the pins that it connects
# to: standing drivers, the endpoints that it drives, and the other cells
# of the patch at their last estimate
set cells {}
foreach gate [dict get $patch gates] {
  lappend cells [list [dict get $gate name] [dict get $gate master] [dict get $gate pins]]
}
foreach register [dict get $patch registers] {
  lappend cells [list [dict get $register name] [dict get $register master] {}]
}

set fixed  [dict create]
set links  [dict create]
proc add_point {name point} {
  global fixed
  if {$point ne ""} {
    dict lappend fixed $name $point
  }
}
foreach cell $cells {
  lassign $cell name master pins
  dict set fixed $name {}
  dict for {pin signal} $pins {
    if {[lindex $signal 0] eq "net"} {
      dict lappend links [lindex $signal 1] $name
    } elseif {[lindex $signal 0] eq "pin" && ![dict exists $inst_of [lindex $signal 1]]} {
      dict lappend links "register [lindex $signal 1]" $name
    } else {
      add_point $name [signal_point $signal]
    }
  }
}
foreach cell $cells {
  set name [lindex $cell 0]
  if {[dict exists $links "register $name"]} {
    dict lappend links "register $name" $name
  }
}
foreach end [dict get $patch endpoints] {
  set signal [dict get $end signal]
  if {[dict exists $end port]} {
    set point [signal_point [list port [dict get $end port]]]
  } elseif {[dict exists $inst_of [dict get $end inst]]} {
    set point [centre [inst_named [dict get $end inst]]]
  } else {
    set point {}
  }
  if {[lindex $signal 0] eq "net" && [dict exists $links [lindex $signal 1]]} {
    foreach name [dict get $links [lindex $signal 1]] {
      add_point $name $point
    }
  } elseif {[lindex $signal 0] eq "net"} {
    dict set links [lindex $signal 1] {}
  }
  if {[lindex $signal 0] eq "pin" && ![dict exists $inst_of [lindex $signal 1]]} {
    add_point [lindex $signal 1] $point
  }
  if {![dict exists $end port] && ![dict exists $inst_of [dict get $end inst]]} {
    # The data input of a new register
    if {[lindex $signal 0] eq "net"} {
      dict lappend links [lindex $signal 1] [dict get $end inst]
    } else {
      add_point [dict get $end inst] [signal_point $signal]
    }
  }
}

# Cells that share a net of the patch pull on one another
set estimate [dict create]
proc mean {points} {
  set xs 0
  set ys 0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}
for {set round 0} {$round < 8} {incr round} {
  foreach cell $cells {
    set name [lindex $cell 0]
    set points [dict get $fixed $name]
    dict for {key members} $links {
      if {$name ni $members} {
        continue
      }
      foreach other $members {
        if {$other ne $name && [dict exists $estimate $other]} {
          lappend points [dict get $estimate $other]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set estimate $name [mean $points]
    }
  }
}

# ===========================================================================
# Spares taken
# ===========================================================================

# Registers first, then the gates with the most standing pins, each on
# the nearest free spare of its kind
set order [lsort -integer -decreasing -index 1 [lmap cell $cells {
  set name [lindex $cell 0]
  list $cell [expr {[string match DFF* [lindex $cell 1]] ? 1000 : [llength [dict get $fixed $name]]}]
}]]
set mapped {}
foreach entry $order {
  lassign [lindex $entry 0] name master pins
  if {![dict exists $kind_of $master]} {
    error "metal_eco: $name is a $master, which no spare kind holds"
  }
  if {![dict exists $estimate $name]} {
    error "metal_eco: $name connects to nothing placed"
  }
  lassign [dict get $estimate $name] x y
  set spare [take_spare [dict get $kind_of $master] $x $y $name]
  dict set inst_of $name $spare
  lappend mapped [list $name $spare $x $y]
  puts [format "metal_eco: %s (%s) on %s, %.1f um from its target" $name [dict get $kind_of $master] [$spare getName] \
          [expr {double(abs([lindex [centre $spare] 0] - $x) + abs([lindex [centre $spare] 1] - $y)) / $dbu}]]
}

# A spare's inputs leave the tie net as they are connected
proc take_off_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

foreach gate [dict get $patch gates] {
  set inst [inst_named [dict get $gate name]]
  take_off_tie $inst
  dict for {pin signal} [dict get $gate pins] {
    set net [signal_net $signal]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  # Synthesis names every input, so none may be left open
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal_eco: [dict get $gate name] leaves [[$iterm getMTerm] getName] open"
    }
  }
}

foreach register [dict get $patch registers] {
  take_off_tie [inst_named [dict get $register name]]
}

# ===========================================================================
# Endpoints
# ===========================================================================

foreach end [dict get $patch endpoints] {
  set net [signal_net [dict get $end signal]]
  if {[dict exists $end port]} {
    # An output leaves through the flow's port buffer where it has one
    set bterm  [$db_block findBTerm [dict get $end port]]
    set driver {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [is_flow_buffer $driver]} {
      reconnect [$driver findITerm A] $net
    } else {
      touch [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
      touch $net
    }
  } else {
    set iterm [[inst_named [dict get $end inst]] findITerm [dict get $end pin]]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
      touch $net
    } else {
      reconnect $iterm $net
    }
  }
}

# ===========================================================================
# Hold and slew repairs
# ===========================================================================

# Each repair puts a spare delay cell or buffer in front of one input pin:
# the pin's net drives the spare, whose output drives the pin
set repairs {}
if {[info exists ::env(REPAIRS)] && [file exists $::env(REPAIRS)]} {
  set handle [open $::env(REPAIRS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2 && ![string match #* $line]} {
      lappend repairs $line
    }
  }
  close $handle
}
foreach repair $repairs {
  lassign $repair pin_name kind
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  set iterm [[inst_named $inst_name] findITerm $pin]
  lassign [centre [$iterm getInst]] x y
  set spare [take_spare $kind $x $y $pin_name]
  take_off_tie $spare
  set net [$iterm getNet]
  set out [odb::dbNet_create $db_block "metal_repair_[$spare getName]"]
  [$spare findITerm A] connect $net
  [$spare findITerm Y] connect $out
  reconnect $iterm $out
  touch $net
  lappend mapped [list $pin_name $spare $x $y]
  puts "metal_eco: $kind [$spare getName] in front of $pin_name"
}

# ===========================================================================
# Spare flops: clock, scan enable and chain
# ===========================================================================

set chains {}
set chain_ports {}
set handle [open $::env(CHAINS_IN)]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+)\s+(\S+)\s+(\S+)} $line -> index port_in port_out]} {
    lappend chains {}
    lappend chain_ports [list $port_in $port_out]
  } elseif {[regexp {^\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d)\s*$} $line -> name master clock inversion]} {
    set last [expr {[llength $chains] - 1}]
    lset chains $last [concat [lindex $chains $last] [list [list $name $master $clock $inversion]]]
  }
}
close $handle

proc chain_position {name} {
  global chains
  set index 0
  foreach chain $chains {
    set position 0
    foreach cell $chain {
      if {[lindex $cell 0] eq $name} {
        return [list $index $position]
      }
      incr position
    }
    incr index
  }
  return {}
}

# Everything after a change in a chain turns over, since each flop gives
# its QN to the next
proc flip_after {index position} {
  global chains
  set chain [lindex $chains $index]
  for {set k $position} {$k < [llength $chain]} {incr k} {
    lset chain $k 3 [expr {1 - [lindex $chain $k 3]}]
  }
  lset chains $index $chain
}

# A spare flop joins the leaf net of the nearest flop of its clock that is
# followed by another flop in its chain. The controllers' own flops are
# clocked from the ports ahead of the trees and are never taken.
set chain_flops {}
foreach chain $chains {
  for {set k 0} {$k < [llength $chain] - 1} {incr k} {
    set cell [lindex $chain $k]
    set next [lindex $chain [expr {$k + 1}]]
    if {[string match SDFH* [lindex $cell 1]] && [string match SDFH* [lindex $next 1]]
        && ![string match */* [lindex $cell 0]] && ![string match u_occ_* [lindex $cell 0]]} {
      lappend chain_flops [list [lindex $cell 0] [lindex $cell 2]]
    }
  }
}

set joined {}
foreach register [dict get $patch registers] {
  set inst [inst_named [dict get $register name]]
  set where [chain_position [dict get $register clock_peer]]
  if {$where eq ""} {
    error "metal_eco: the clock peer [dict get $register clock_peer] is in no chain"
  }
  set clock [lindex [lindex $chains {*}$where] 2]

  lassign [centre $inst] x y
  set best {}
  set best_distance 1e18
  foreach candidate $chain_flops {
    lassign $candidate name candidate_clock
    if {$candidate_clock ne $clock || ![dict exists $inst_of $name]} {
      continue
    }
    lassign [centre [dict get $inst_of $name]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_eco: no chain flop of $clock for [$inst getName]"
  }
  set neighbour [dict get $inst_of $best]
  foreach pin {CLK SE} {
    reconnect [$inst findITerm $pin] [[$neighbour findITerm $pin] getNet]
  }

  # In the chain after its neighbour
  lassign [chain_position $best] index position
  set chain [lindex $chains $index]
  set next [inst_named [lindex $chain [expr {$position + 1}] 0]]
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $db_block "metal_qn_[$inst getName]"]
    [$inst findITerm QN] connect $qn_net
  }
  reconnect [$inst findITerm SI] [[$next findITerm SI] getNet]
  reconnect [$next findITerm SI] $qn_net
  set inversion [expr {1 - [lindex $chain $position 3]}]
  set chain [linsert $chain [expr {$position + 1}] [list [$inst getName] [[$inst getMaster] getName] $clock $inversion]]
  lset chains $index $chain
  flip_after $index [expr {$position + 2}]
  lappend joined [list [$inst getName] $best $clock $index [format %.1f [expr {$best_distance / double($dbu)}]]]
  puts "metal_eco: [$inst getName] takes the $clock leaf of $best, chain $index after it"
}

# ===========================================================================
# Chain file and spare list
# ===========================================================================

set report [open $results/scan_chains.txt w]
puts $report "# $block scan chains, stitched by location after global placement, patched by patch.tcl and metal_eco.tcl"
puts $report "# chain N  scan-in  scan-out  cells  lockups  parity  clocks"
puts $report "#   position  cell  master  clock  inversion (from scan-in to this cell's input)"
set index 0
foreach chain $chains {
  set flops 0
  set latches 0
  set clocks {}
  foreach cell $chain {
    if {[string match DLL* [lindex $cell 1]]} {
      incr latches
    } else {
      incr flops
    }
    if {[lindex $clocks end] ne [lindex $cell 2]} {
      lappend clocks [lindex $cell 2]
    }
  }
  # The last cell's output inverts once more on its way out
  set last [lindex $chain end]
  set parity [expr {[lindex $last 3] ^ [string match SDFH* [lindex $last 1]]}]
  lassign [lindex $chain_ports $index] port_in port_out
  puts $report [format "chain %d  %s  %s  cells %d  lockups %d  parity %d  clocks %s" \
                  $index $port_in $port_out $flops $latches $parity [join $clocks ,]]
  set position 0
  foreach cell $chain {
    puts $report [format "  %5d  %s  %s  %s  %d" $position {*}$cell]
    incr position
  }
  incr index
}
close $report

# A used spare leaves the list
set handle [open $results/spares.txt w]
foreach line $spare_lines {
  if {[llength $line] >= 7 && [dict exists $used [lindex $line 0]]} {
    continue
  }
  puts $handle $line
}
close $handle

set handle [open $results/spares_used.txt w]
puts $handle "# cell  spare  kind  cluster  distance_um (from the cell's target)"
foreach entry $mapped {
  lassign $entry name spare x y
  lassign [centre $spare] sx sy
  puts $handle [format "%s %s %s %s %.1f" $name [$spare getName] {*}[dict get $used [$spare getName]] \
                  [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]]
}
close $handle

set handle [open $results/spares_joined.txt w]
puts $handle "# spare  neighbour  clock  chain  distance_um"
foreach entry $joined {
  puts $handle [join $entry " "]
}
close $handle

# Use and rest by cluster
set per_cluster [dict create]
dict for {name entry} $used {
  dict lappend per_cluster [lindex $entry 1] [lindex $entry 0]
}
set handle [open $results/spares_left.rpt w]
puts $handle [format "%-8s %-40s %s" cluster used left]
set left [dict create]
dict for {name entry} $free {
  dict incr left [lindex $entry 1]
}
foreach cluster [lsort [dict keys $left]] {
  set taken [expr {[dict exists $per_cluster $cluster] ? [join [lsort [dict get $per_cluster $cluster]] ,] : "-"}]
  puts $handle [format "%-8s %-40s %d" $cluster $taken [dict get $left $cluster]]
}
puts $handle "spares used [dict size $used], left [dict size $free]"
close $handle
puts "metal_eco: [dict size $used] spares used, [dict size $free] left"

# ===========================================================================
# Touched nets
# ===========================================================================

set routed {}
dict for {name flag} $touched {
  set net [$db_block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    # A tie net that lost its last load keeps no wire
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $name
}
set handle [open $results/metal_nets.txt w]
puts $handle [join [lsort $routed] \n]
close $handle
puts "metal_eco: [llength $routed] nets to route"

# The final session reads the routed DEF, which carries no dont_touch, so
# the marked names go to it in a list
set handle [open $results/metal_dont_touch.txt w]
foreach object $untouched {
  $object setDoNotTouch 1
  puts $handle [list [expr {[string match *dbInst* $object] ? "inst" : "net"}] [$object getName]]
}
close $handle
puts "metal_eco: dont_touch lifted and set again on [llength $untouched] cells and nets"

write_db  $results/metal_placed.odb
write_def $results/metal_placed.def
