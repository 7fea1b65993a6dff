# ---------------------------------------------------------------------------
# spares.tcl : spare-cell clusters placed into a routed level
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
source flow/$block/spares.tcl
read_design finish

set db_block [ord::get_db_block]
set db       [ord::get_db]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

# ===========================================================================
# Standing cells
# ===========================================================================

remove_fillers

set stands [dict create]
foreach inst [$db_block getInsts] {
  set status [$inst getPlacementStatus]
  dict set stands [$inst getName] [list $inst $status {*}[$inst getLocation] [$inst getOrient]]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ===========================================================================
# Cluster sites
# ===========================================================================

# Sites lie on a checkerboard of pitch r (rows r apart, sites 2r apart in
# a row, every other row offset by r), so that every point of the core is
# within r of a site, measured Manhattan. A site that falls on a macro or
# a hardened block moves to the nearest free point beside it.
set pitch  [expr {round($flow(spare_pitch) * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]
set core   [$db_block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]

set obstacles {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc blocked {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc inside_core {x y} {
  global cx0 cy0 cx1 cy1 margin
  expr {$x >= $cx0 + $margin && $x <= $cx1 - $margin && $y >= $cy0 + $margin && $y <= $cy1 - $margin}
}

# Free points reached by leaving every covering box by one of its edges,
# nearest first
proc free_points {x y} {
  global obstacles
  set tries [list [list 0 $x $y]]
  set found {}
  set seen 0
  while {[llength $tries] > 0 && $seen < 200 && [llength $found] < 4} {
    set tries [lsort -real -index 0 $tries]
    lassign [lindex $tries 0] distance px py
    set tries [lrange $tries 1 end]
    incr seen
    if {![inside_core $px $py]} {
      continue
    }
    set covering {}
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
        set covering $box
        break
      }
    }
    if {$covering eq ""} {
      lappend found [list $distance $px $py]
      continue
    }
    lassign $covering x0 y0 x1 y1
    foreach point [list [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]] {
      lassign $point nx ny
      lappend tries [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
    }
  }
  return $found
}

set sites {}
set row 0
for {set y [expr {$cy0 + $pitch / 2}]} {$y < $cy1} {incr y $pitch} {
  set start [expr {$cx0 + $pitch / 2 + ($row % 2) * $pitch}]
  for {set x $start} {$x < $cx1} {incr x [expr {2 * $pitch}]} {
    set points [free_points $x $y]
    if {$points eq ""} {
      continue
    }
    # A site pushed next to another one adds nothing
    lassign [lindex $points 0] distance px py
    set near 0
    foreach other $sites {
      lassign [lindex $other 0] od ox oy
      if {abs($ox - $px) + abs($oy - $py) < $pitch / 2} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend sites $points
    }
  }
  incr row
}
puts "spares: [llength $sites] clusters at a pitch of $flow(spare_pitch) um"

# ===========================================================================
# Free sites
# ===========================================================================

# The free stretches of each row, after fill is taken out. The rows are
# placed into here rather than by the placer, which carried cells of a
# crowded cluster up to 35 um away.
set row_height 0
set row_y0 {}
foreach row [$db_block getRows] {
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set y [[$row getBBox] yMin]
  if {$row_y0 eq "" || $y < $row_y0} {
    set row_y0 $y
  }
}
set rows_at [dict create]
set row_count 0
foreach row [$db_block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_y0) / $row_height}]
  dict lappend rows_at $index [list $row [$box xMin] [$box xMax]]
  set row_count [expr {max($row_count, $index + 1)}]
}

set used [dict create]
proc occupy {index x0 x1} {
  global used
  dict lappend used $index [list $x0 $x1]
}
foreach inst [$db_block getInsts] {
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $row_y0) / $row_height}]
  set last  [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    occupy $index [$box xMin] [$box xMax]
  }
}
foreach blockage [$db_block getBlockages] {
  set box [$blockage getBBox]
  set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
  set last  [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    occupy $index [$box xMin] [$box xMax]
  }
}

# Places where the router found no access to a spare's pin under the held
# wires, from an earlier round
if {[file exists $results/spares_avoid.txt]} {
  set handle [open $results/spares_avoid.txt]
  foreach line [split [read $handle] \n] {
    if {[llength $line] != 4} {
      continue
    }
    lassign $line x0 y0 x1 y1
    for {set index [expr {($y0 - $row_y0) / $row_height}]} {$index <= ($y1 - $row_y0 - 1) / $row_height} {incr index} {
      occupy $index $x0 $x1
    }
  }
  close $handle
}

# The router ran M2 over the fill. Spares with M2 shapes of their own
# (the flip-flop, XOR and XNOR) must not land under such a wire, which the
# tie route would have to leave where it is.
set tech [ord::get_db_tech]
set m2_layers [list [$tech findLayer M2] [$tech findLayer V1]]
set m2_wires [dict create]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$db_block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set walk [odb::dbWirePathItr]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M2"} {
        continue
      }
      set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
      set last  [expr {([$box yMax] - $row_y0) / $row_height}]
      for {set index $first} {$index <= $last} {incr index} {
        dict lappend m2_wires $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set m2_shapes [dict create]
proc m2_shapes_of {master} {
  global m2_shapes m2_layers
  set name [$master getName]
  if {![dict exists $m2_shapes $name]} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] in $m2_layers} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] in $m2_layers} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    dict set m2_shapes $name $boxes
  }
  dict get $m2_shapes $name
}

# Whether a master at x in a row clears every M2 wire there by 20 nm
proc m2_clear {master index x row} {
  global m2_wires row_y0 row_height
  set shapes [m2_shapes_of $master]
  if {$shapes eq "" || ![dict exists $m2_wires $index]} {
    return 1
  }
  set y [expr {$row_y0 + $index * $row_height}]
  set height [$master getHeight]
  set flip [expr {[$row getOrient] in {MX FS}}]
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$flip} {
      lassign [list [expr {$height - $sy1}] [expr {$height - $sy0}]] sy0 sy1
    }
    set ax0 [expr {$x + $sx0 - 20}]
    set ax1 [expr {$x + $sx1 + 20}]
    set ay0 [expr {$y + $sy0 - 20}]
    set ay1 [expr {$y + $sy1 + 20}]
    foreach wire [dict get $m2_wires $index] {
      lassign $wire wx0 wy0 wx1 wy1
      if {$wx0 < $ax1 && $wx1 > $ax0 && $wy0 < $ay1 && $wy1 > $ay0} {
        return 0
      }
    }
  }
  return 1
}

# From here on the free stretches of each row are kept, {x0 x1 row},
# and taking a place splits its stretch
set free [dict create]
dict for {index segments} $rows_at {
  set taken [expr {[dict exists $used $index] ? [lsort -integer -index 0 [dict get $used $index]] : {}}]
  set stretches {}
  foreach segment $segments {
    lassign $segment row rx0 rx1
    set cursor $rx0
    foreach interval $taken {
      lassign $interval x0 x1
      if {$x1 <= $cursor || $x0 >= $rx1} {
        continue
      }
      if {$x0 > $cursor} {
        lappend stretches [list $cursor $x0 $row]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $rx1} {
      lappend stretches [list $cursor $rx1 $row]
    }
  }
  dict set free $index $stretches
}

proc occupy {index x0 x1} {
  global free
  if {![dict exists $free $index]} {
    return
  }
  set kept {}
  foreach stretch [dict get $free $index] {
    lassign $stretch s0 s1 row
    if {$s1 <= $x0 || $s0 >= $x1} {
      lappend kept $stretch
      continue
    }
    if {$s0 < $x0} {
      lappend kept [list $s0 $x0 $row]
    }
    if {$s1 > $x1} {
      lappend kept [list $x1 $s1 $row]
    }
  }
  dict set free $index $kept
}

set reach_x [expr {round(14.0 * $dbu)}]

# The place nearest to (x, y) in a row where a cell of this width fits,
# as {cost x} on the row's site grid, or {} when none fits
proc place_in_row {index x master} {
  global free site_width reach_x
  if {![dict exists $free $index]} {
    return {}
  }
  set width [$master getWidth]
  set best {}
  foreach stretch [dict get $free $index] {
    lassign $stretch x0 x1 row
    if {$x1 - $x0 < $width || $x0 - $x > $reach_x || $x - $x1 > $reach_x} {
      continue
    }
    set rx0  [[$row getBBox] xMin]
    set low  [expr {$rx0 + (($x0 - $rx0 + $site_width - 1) / $site_width) * $site_width}]
    set high [expr {$rx0 + (($x1 - $width - $rx0) / $site_width) * $site_width}]
    if {$high < $low} {
      continue
    }
    set want [expr {$rx0 + (($x - $width / 2 - $rx0) / $site_width) * $site_width}]
    set want [expr {max($low, min($high, $want))}]
    for {set step 0} {$step <= 40} {incr step} {
      set found {}
      foreach candidate [list [expr {$want - $step * $site_width}] [expr {$want + $step * $site_width}]] {
        if {$candidate >= $low && $candidate <= $high && [m2_clear $master $index $candidate $row]} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found + $width / 2 - $x)}]
        if {$cost <= $reach_x && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $found $row]
        }
        break
      }
      if {$want - $step * $site_width < $low && $want + $step * $site_width > $high} {
        break
      }
    }
  }
  return $best
}

# Places for a cluster's cells around (x, y), largest first, on a copy
# of the row use: {spread places}, the spread being the largest distance
# of a cell from (x, y)
proc plan_cluster {members x y} {
  global row_count row_height row_y0 dbu free
  set saved $free
  set reach  [expr {round(14.0 * $dbu / $row_height)}]
  set centre [expr {($y - $row_y0) / $row_height}]
  set places {}
  set spread 0
  foreach master $members {
    set width [$master getWidth]
    set best {}
    for {set index [expr {max(0, $centre - $reach)}]} {$index <= min($row_count - 1, $centre + $reach)} {incr index} {
      set found [place_in_row $index $x $master]
      if {$found eq ""} {
        continue
      }
      set cost [expr {[lindex $found 0] + abs($row_y0 + $index * $row_height + $row_height / 2 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index {*}[lrange $found 1 2]]
      }
    }
    if {$best eq ""} {
      set free $saved
      set ::plan_failed [$master getName]
      return {}
    }
    lassign $best cost index px row
    occupy $index $px [expr {$px + $width}]
    lappend places [list $master $index $px $row]
    set spread [expr {max($spread, $cost)}]
  }
  set free $saved
  list $spread $places
}

# ===========================================================================
# Clusters
# ===========================================================================

# A cluster's cells in placing order, largest first: {kind master}
set contents [list [list TIELO [$db findMaster $flow(spare_tie_lo)]] [list TIEHI [$db findMaster $flow(spare_tie_hi)]]]
foreach {kind master count} $flow(spare_kinds) {
  for {set k 0} {$k < $count} {incr k} {
    lappend contents [list $kind [$db findMaster $master]]
  }
}
set contents [lsort -integer -decreasing -index 2 [lmap entry $contents {
  list {*}$entry [[lindex $entry 1] getWidth]
}]]
set order [lmap entry $contents {lindex $entry 1}]

# The best plan around any of the points, each given as {shift x y}: the
# site may move by up to 4 um where its rows are crowded
set plan_failed {}
proc best_plan {points {limit {}}} {
  global order dbu flow
  if {$limit eq ""} {
    set limit [expr {$flow(spare_spread) * $dbu}]
  }
  set ::plan_failed {}
  set step [expr {round(2.0 * $dbu)}]
  set plan {}
  foreach point $points {
    lassign $point shift px py
    foreach dy {0 -1 1 -2 2} {
      foreach dx {0 -1 1 -2 2} {
        set tx [expr {$px + $dx * $step}]
        set ty [expr {$py + $dy * $step}]
        set trial [plan_cluster $order $tx $ty]
        if {$trial eq ""} {
          continue
        }
        set spread [expr {[lindex $trial 0] + $shift + (abs($dx) + abs($dy)) * $step}]
        if {$plan eq "" || $spread < [lindex $plan 0]} {
          set plan [list $spread [lindex $trial 1] $tx $ty]
        }
        if {[lindex $plan 0] <= $step} {
          return $plan
        }
      }
    }
  }
  if {$plan ne "" && [lindex $plan 0] > $limit} {
    return {}
  }
  return $plan
}

# Every input of a cluster is tied low by the cluster's own TIELO
set spares {}
set tie_nets {}
set boxes {}
set centres {}
proc add_cluster {plan} {
  global db_block contents spares tie_nets boxes row_y0 row_height centres
  set cluster [format c%03d [llength $boxes]]
  set lo_net [odb::dbNet_create $db_block spare_${cluster}_lo]
  lappend tie_nets [$lo_net getName]
  set counts [dict create]
  set box {}
  foreach entry $contents place [lindex $plan 1] {
    lassign $entry kind master
    lassign $place master index px row
    set k [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
    set name [expr {$kind in {TIELO TIEHI} ? "spare_${cluster}_[string tolower $kind]" : "spare_${cluster}_[string tolower $kind]_$k"}]
    set inst [odb::dbInst_create $db_block $master $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || ($kind eq "TIELO" && [$mterm getIoType] eq "OUTPUT")} {
        $iterm connect $lo_net
      }
    }
    set y [expr {$row_y0 + $index * $row_height}]
    $inst setOrient [$row getOrient]
    $inst setLocation $px $y
    $inst setPlacementStatus PLACED
    occupy $index $px [expr {$px + [$master getWidth]}]
    lappend spares [list $cluster $inst $kind]
    set x1 [expr {$px + [$master getWidth]}]
    set y1 [expr {$y + $row_height}]
    if {$box eq ""} {
      set box [list $px $y $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $px)}] [expr {min($by0, $y)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
  lappend boxes $box
  set points {}
  foreach entry $spares {
    if {[lindex $entry 0] eq $cluster} {
      set cell_box [[lindex $entry 1] getBBox]
      lappend points [list [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}] [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]]
    }
  }
  lappend centres $points
  return $cluster
}

foreach points $sites {
  set plan [best_plan $points]
  if {$plan eq ""} {
    lassign [lindex $points 0] shift sx sy
    puts [format "spares: no cluster fits within %.1f um of the site at (%.1f, %.1f), last short of room: %s" $flow(spare_spread) \
            [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] $::plan_failed]
    continue
  }
  set cluster [add_cluster $plan]
  lassign [lindex $points 0] shift sx sy
  puts [format "spares: cluster %s for the site at (%.1f, %.1f) placed around (%.1f, %.1f), spread %.1f um" $cluster \
          [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] \
          [expr {double([lindex $plan 2]) / $dbu}] [expr {double([lindex $plan 3]) / $dbu}] [expr {double([lindex $plan 0]) / $dbu}]]
}

# ===========================================================================
# Cover
# ===========================================================================

# A cell's distance to a cluster is that of the cluster's farthest cell,
# so that every kind lies within it. Where a cell lies beyond the reach, a
# cluster is added at it, until none does or none added there would serve
# it (the narrow channels beside the hardened blocks and memories).
proc cluster_reach {x y points} {
  set far 0
  foreach point $points {
    set far [expr {max($far, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  return $far
}

proc nearest_cluster {x y} {
  global boxes centres
  set best 1e12
  foreach box $boxes points $centres {
    lassign $box x0 y0 x1 y1
    set low [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$low >= $best} {
      continue
    }
    set best [expr {min($best, [cluster_reach $x $y $points])}]
  }
  return $best
}

set cells {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells [list $inst $x $y [nearest_cluster $x $y]]
}

set reach  [expr {round($flow(spare_reach) * $dbu)}]
set served [dict create]
set added  0
while {$added < $flow(spare_extra)} {
  set worst {}
  foreach cell $cells {
    lassign $cell inst x y distance
    if {$distance > $reach && ![dict exists $served [$inst getName]]
        && ($worst eq "" || $distance > [lindex $worst 3])} {
      set worst $cell
    }
  }
  if {$worst eq ""} {
    break
  }
  lassign $worst inst x y distance
  set plan [best_plan [list [list 0 $x $y]] $reach]
  set far 1e12
  if {$plan ne ""} {
    set far [cluster_reach $x $y [lmap place [lindex $plan 1] {
      lassign $place master index px row
      list [expr {$px + [$master getWidth] / 2}] [expr {$row_y0 + $index * $row_height + $row_height / 2}]
    }]]
  }
  if {$far > $reach} {
    foreach cell $cells {
      if {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y) < $reach / 4} {
        dict set served [[lindex $cell 0] getName] 0
      }
    }
    continue
  }
  set cluster [add_cluster $plan]
  incr added
  puts [format "spares: cluster %s added at %s (%.1f, %.1f), %.1f um from the nearest cluster before" $cluster \
          [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
  set cells [lmap cell $cells {
    lassign $cell inst x y distance
    list $inst $x $y [expr {min($distance, [cluster_reach $x $y [lindex $centres end]])}]
  }]
}
set beyond 0
set farthest 0
foreach cell $cells {
  lassign $cell inst x y distance
  if {$distance > $reach} {
    incr beyond
  }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "spares: %d clusters, %d added for cover; %d cells beyond %.1f um of a whole cluster, farthest %.1f um" \
        [llength $boxes] $added $beyond $flow(spare_reach) [expr {double($farthest) / $dbu}]]

# ===========================================================================
# Legal places
# ===========================================================================

detailed_placement
check_placement

set moved 0
dict for {name entry} $stands {
  lassign $entry inst status x y orient
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
    puts "spares: standing cell $name moved"
    incr moved
  }
  $inst setPlacementStatus $status
}
if {$moved > 0} {
  error "spares: $moved standing cells moved"
}

filler_placement $flow(fill_cells)
global_connect
check_placement

# ===========================================================================
# Spare list
# ===========================================================================

set handle [open $results/spares.txt w]
puts $handle "# $block spare cells, written by flow/common/spares.tcl from the placed database (generated)"
puts $handle "# cell  kind  master  cluster  x_um  y_um  tied_pins"
set area 0.0
set by_kind [dict create]
foreach entry $spares {
  lassign $entry cluster inst kind
  set box [$inst getBBox]
  set master [$inst getMaster]
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend tied "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  if {$tied eq ""} {
    set tied -
  }
  puts $handle [format "%-24s %-6s %-22s %s %9.3f %9.3f %s" [$inst getName] $kind [$master getName] $cluster \
                  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                  [join $tied ,]]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  dict incr by_kind $kind
}
close $handle

set handle [open $results/spares_summary.rpt w]
puts $handle [format "%-8s %6s" kind cells]
dict for {kind count} $by_kind {
  puts $handle [format "%-8s %6d" $kind $count]
}
puts $handle [format "clusters %d  cells %d  area %.2f um2" [llength $boxes] [llength $spares] $area]
close $handle
puts "spares: [llength $spares] cells in [llength $boxes] clusters, [format %.2f $area] um2"

set handle [open $results/spares_nets.txt w]
puts $handle [join $tie_nets \n]
close $handle

set handle [open $results/spares_boxes.txt w]
foreach entry $spares {
  set box [[lindex $entry 1] getBBox]
  puts $handle "[[lindex $entry 1] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

write_db  $results/spares_placed.odb
write_def $results/spares_placed.def
