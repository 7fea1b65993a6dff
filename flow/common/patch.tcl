# ---------------------------------------------------------------------------
# patch.tcl : functional patch of a routed database
# ---------------------------------------------------------------------------

# The patch (scripts/eco_patch.py) names registers, memories, blocks and
# ports as both netlists do, and its own gates and nets. Every cell that
# stands keeps its name and its place: new cells are placed beside what
# they connect to, new registers join the nearest leaf of their clock's
# tree and the nearest chain of their clock, and only the nets whose pins
# changed are routed again.
source flow/common/setup.tcl
read_design base

set db_block [ord::get_db_block]
set db       [ord::get_db]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

set handle [open $::env(PATCH_FILE)]
set patch  [read $handle]
close $handle

# ===========================================================================
# Names
# ===========================================================================

# The database escapes the brackets of bus bits in names that came from
# the netlist's escaped identifiers
set inst_of [dict create]
foreach inst [$db_block getInsts] {
  dict set inst_of [string map [list \\ {}] [$inst getName]] $inst
}

proc inst_named {name} {
  global inst_of
  if {![dict exists $inst_of $name]} {
    error "patch: no instance $name in the database"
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

# ===========================================================================
# Fill out, routing open
# ===========================================================================

remove_fillers
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_global_routing_layer_adjustment $flow(route_layers) $flow(route_adjustment)
global_route -start_incremental

# ===========================================================================
# New nets and cells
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
        set net [odb::dbNet_create $db_block "eco_net_[$inst getId]_[lindex $signal 2]"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "patch: unknown signal $signal"
}

# New names are escaped as the netlist's were read, so that a register's
# bit reads as part of its name and not as a bus in the DEF
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set added {}
foreach gate [dict get $patch gates] {
  set master [$db findMaster [dict get $gate master]]
  set inst [odb::dbInst_create $db_block $master [db_name [dict get $gate name]]]
  dict set inst_of [dict get $gate name] $inst
  lappend added $inst
}

# Registers enter as their scan twins, as the floorplan swapped the rest
set new_registers {}
foreach register [dict get $patch registers] {
  set master [dict get $register master]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    error "patch: register [dict get $register name] is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $db_block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name [dict get $register name]]]
  dict set inst_of [dict get $register name] $inst
  lappend added $inst
  lappend new_registers [list $inst [dict get $register clock_peer]]
}

foreach gate [dict get $patch gates] {
  set inst [inst_named [dict get $gate name]]
  dict for {pin signal} [dict get $gate pins] {
    set net [signal_net $signal]
    [$inst findITerm $pin] connect $net
    touch $net
  }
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
    reconnect [[inst_named [dict get $end inst]] findITerm [dict get $end pin]] $net
  }
}

# ===========================================================================
# scan_en tree
# ===========================================================================

# In release 1.0 both controllers' scan_en synchronizers sat at the far end
# of a chain of 19 buffers, about 1.1 ns from the port at SS, while the
# nearest SE pins were 125 ps from it. The capture pulses, which count from
# the synchronized fall, then came up to 0.87 ns after the fall plus 13
# periods, and a rise that kept the specified 13 periods reached the early
# SE pins before the last pulse (own check scan_en timing). The
# synchronizers now take scan_en from a buffer of their own beside the port
# buffer, and six buffers ahead of the SE tree delay every SE pin by about
# 180 ps at SS. None of them may be repaired away.
set port_net {}
foreach iterm [[[$db_block findBTerm scan_en] getNet] getITerms] {
  if {![$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set port_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$port_net eq ""} {
  error "patch: scan_en has no port buffer"
}
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend tree_loads $iterm
  }
}

set tap [odb::dbInst_create $db_block [$db findMaster BUFx4_ASAP7_75t_R] scan_en_sync_tap]
set tap_net [odb::dbNet_create $db_block scan_en_sync]
[$tap findITerm A] connect $port_net
[$tap findITerm Y] connect $tap_net
foreach name {u_occ_tx.u_sync_mode.stage1[1]$_DFF_P_ u_occ_orx.u_sync_mode.stage1[1]$_DFF_P_} {
  reconnect [[inst_named $name] findITerm D] $tap_net
}
lappend added $tap

set previous $port_net
for {set stage 0} {$stage < 6} {incr stage} {
  set delay [odb::dbInst_create $db_block [$db findMaster BUFx2_ASAP7_75t_R] scan_en_delay_$stage]
  set net [odb::dbNet_create $db_block scan_en_delay_net_$stage]
  [$delay findITerm A] connect $previous
  [$delay findITerm Y] connect $net
  lappend added $delay
  set previous $net
}
foreach iterm $tree_loads {
  reconnect $iterm $previous
}
touch $port_net
foreach inst [list $tap {*}[lrange $added end-5 end]] {
  $inst setDoNotTouch 1
}

# ===========================================================================
# Chains before the patch
# ===========================================================================

# The chain file of the start, cell by cell: name, master, clock and the
# inversion from scan-in to the cell's input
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

# ===========================================================================
# Registers that go
# ===========================================================================

foreach name [dict get $patch removed_registers] {
  set inst [inst_named $name]
  set where [chain_position $name]
  if {$where ne ""} {
    lassign $where index position
    set chain [lindex $chains $index]
    if {$position == 0 || $position == [llength $chain] - 1} {
      error "patch: removed register $name ends chain $index"
    }
    set next [inst_named [lindex $chain [expr {$position + 1}] 0]]
    reconnect [$next findITerm SI] [[$inst findITerm SI] getNet]
    lset chains $index [lreplace $chain $position $position]
    flip_after $index $position
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  dict unset inst_of $name
}

# ===========================================================================
# Dead logic
# ===========================================================================

# Gates, buffers and ties whose outputs reach nothing go, until none is left
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# The drivers of every net that lost a load are the first candidates,
# and the drivers of a swept cell's inputs are the next
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set candidates {}
dict for {name flag} $touched {
  set net [$db_block findNet $name]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend candidates $driver
    }
  }
}

set swept 0
set gone [dict create]
set dead_nets [dict create]
while {[llength $candidates] > 0} {
  set inst [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  if {[dict exists $gone $inst]} {
    continue
  }
  set name [string map [list \\ {}] [$inst getName]]
  if {![dict exists $inst_of $name] || [dict get $inst_of $name] ne $inst} {
    continue
  }
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
    continue
  }
  set outputs 0
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [loads_of $net] > 0} {
        incr live
      }
    }
  }
  if {$outputs == 0 || $live > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    touch $net
    if {[$iterm isOutputSignal]} {
      dict set dead_nets [$net getName] $net
    } else {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend candidates $driver
      }
    }
  }
  dict unset inst_of $name
  dict set gone $inst 1
  odb::dbInst_destroy $inst
  incr swept
}
dict for {name net} $dead_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# ===========================================================================
# Placement of the new cells
# ===========================================================================

# Each new cell starts at the centre of the placed pins that it shares
# nets with, new neighbours counted at their last estimate
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set estimate [dict create]
foreach inst $added {
  dict set estimate [$inst getId] {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      # A clock or enable tree's net says nothing about where a cell belongs
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $estimate [$neighbour getId]]} {
          set point [dict get $estimate [$neighbour getId]]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [inst_centre $neighbour]
        }
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set estimate [$inst getId] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
# A cell that reaches only new cells through wide nets, such as a tie,
# starts at the middle of the others
set xs 0
set ys 0
set count 0
dict for {id point} $estimate {
  if {$point ne ""} {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
    incr count
  }
}
if {$count == 0} {
  error "patch: no new cell connects to anything placed"
}
foreach inst $added {
  set point [dict get $estimate [$inst getId]]
  if {$point eq ""} {
    set point [list [expr {$xs / $count}] [expr {$ys / $count}]]
    puts "patch: [$inst getName] connects to nothing placed, and starts at the middle of the new cells"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
}

# Every cell that stands is locked, so that only the new ones move
set stands {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend stands $inst
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
foreach inst $stands {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $stands {
  $inst setPlacementStatus PLACED
}

# ===========================================================================
# New registers: clock, scan enable and chain
# ===========================================================================

# Each joins the leaf net of the nearest register of its clock, takes that
# register's scan enable, and follows it in its chain. The clock comes
# from the chain file, through the register that shares its clock in the
# new netlist.
set chain_flops {}
foreach chain $chains {
  set length [llength $chain]
  for {set k 0} {$k < $length - 1} {incr k} {
    set cell [lindex $chain $k]
    set next [lindex $chain [expr {$k + 1}]]
    if {[string match SDFH* [lindex $cell 1]] && [string match SDFH* [lindex $next 1]]
        && ![string match */* [lindex $cell 0]] && ![string match */* [lindex $next 0]]} {
      lappend chain_flops [list [lindex $cell 0] [lindex $cell 2]]
    }
  }
}

foreach entry $new_registers {
  lassign $entry inst peer
  set where [chain_position $peer]
  if {$where eq ""} {
    error "patch: the clock peer $peer of [$inst getName] is in no chain"
  }
  set clock [lindex [lindex $chains {*}$where] 2]

  lassign [inst_centre $inst] x y
  set best {}
  set best_distance 1e18
  foreach candidate $chain_flops {
    lassign $candidate name candidate_clock
    if {$candidate_clock ne $clock || ![dict exists $inst_of $name]} {
      continue
    }
    lassign [inst_centre [dict get $inst_of $name]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no chain flop of $clock for [$inst getName]"
  }
  set neighbour [dict get $inst_of $best]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }

  # In the chain after its neighbour
  lassign [chain_position $best] index position
  set chain [lindex $chains $index]
  set next [inst_named [lindex $chain [expr {$position + 1}] 0]]
  set si_net [[$next findITerm SI] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $db_block "eco_qn_[$inst getId]"]
    [$inst findITerm QN] connect $qn_net
  }
  [$inst findITerm SI] connect $si_net
  touch $si_net
  reconnect [$next findITerm SI] $qn_net
  set name [string map [list \\ {}] [$inst getName]]
  set inversion [expr {1 - [lindex $chain $position 3]}]
  set chain [linsert $chain [expr {$position + 1}] \
               [list $name [[$inst getMaster] getName] $clock $inversion]]
  lset chains $index $chain
  flip_after $index [expr {$position + 2}]
  lappend chain_flops [list $name $clock]
  puts "patch: [$inst getName] on the $clock tree beside $best, chain $index"
}

# ===========================================================================
# Chain file
# ===========================================================================

set report [open $results/scan_chains.txt w]
puts $report "# $block scan chains, stitched by location after global placement and patched by patch.tcl"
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

# ===========================================================================
# Routing of the touched nets
# ===========================================================================

foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$db_block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "patch: [llength $added] cells added, $swept swept, $rerouted nets to route again"

# The unit counts take the patch's cells as synthesized cells, beside
# release 1.0's list of them
set handle [open $results/synth_insts.txt a]
foreach inst $added {
  puts $handle [$inst getName]
}
close $handle

global_route -end_incremental -congestion_report_file $results/patch_congestion.rpt
use_extraction_rules $platform/rcx_patterns.rules
detailed_route -output_drc $results/patch_drc.rpt -droute_end_iter $flow(route_iterations)
set markers [route_cleanup]
puts "patch: $markers markers"
if {$markers > 0} {
  error "patch: $markers markers are left after the reroute"
}

# ===========================================================================
# Results
# ===========================================================================

write_db  $results/patch.odb
write_def $results/patch.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/patch.spef
report_stage patch
