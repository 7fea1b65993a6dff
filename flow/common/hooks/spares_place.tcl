# ---------------------------------------------------------------------------
# spares_place.tcl : spare-cell clusters added at global placement
# ---------------------------------------------------------------------------

# The helpers share the row grid and the cluster contents through one
# array, and the work runs in a proc, so that no variable of the stage
# that sources this file is changed.

# ===========================================================================
# Free area
# ===========================================================================

# The row segment of a row index that holds x, or {}
proc spare_segment {index x} {
  upvar #0 spare_grid grid
  if {![dict exists $grid(segments) $index]} {
    return {}
  }
  foreach segment [dict get $grid(segments) $index] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return $segment
    }
  }
  return {}
}

# The rows stop at the macros, the branch blocks and their halos, so a
# place is free where rows reach the margin around it on every side
proc spare_free {x y} {
  upvar #0 spare_grid grid
  set margin $grid(margin)
  set first [expr {int(floor(double($y - $margin - $grid(row_base)) / $grid(row_step)))}]
  set last  [expr {int(floor(double($y + $margin - $grid(row_base)) / $grid(row_step)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set segment [spare_segment $index $x]
    if {$segment eq "" || $x - $margin < [lindex $segment 0] || $x + $margin > [lindex $segment 1]} {
      return 0
    }
  }
  return 1
}

# Nearest free place by Manhattan distance, searched ring by ring out to
# the limit, or {}
proc spare_free_point {x y limit} {
  upvar #0 spare_grid grid
  set step $grid(row_step)
  set x [expr {max($grid(x0) + $grid(margin), min($grid(x1) - $grid(margin), $x))}]
  set y [expr {max($grid(y0) + $grid(margin), min($grid(y1) - $grid(margin), $y))}]
  for {set ring 0} {$ring <= $limit} {incr ring $step} {
    set points [expr {max(1, 4 * $ring / $step)}]
    for {set k 0} {$k < $points} {incr k} {
      set along [expr {$k * $step}]
      set side  [expr {$ring == 0 ? 0 : $along / $ring}]
      set part  [expr {$ring == 0 ? 0 : $along % $ring}]
      switch $side {
        0 { set dx $part;                  set dy [expr {$ring - $part}] }
        1 { set dx [expr {$ring - $part}]; set dy [expr {-$part}] }
        2 { set dx [expr {-$part}];        set dy [expr {$part - $ring}] }
        3 { set dx [expr {$part - $ring}]; set dy $part }
      }
      if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}

# ===========================================================================
# Cluster plan
# ===========================================================================

# Places of a cluster's cells around (x, y): lines of at most the block
# width, filled widest first, stacked outwards from the centre row and
# kept inside the row segment there. Returns {x y radius places}, each
# place {kind master x y orient}, the radius being the Manhattan distance
# of the farthest cell centre.
proc spare_plan {x y} {
  upvar #0 spare_grid grid
  set centre  [expr {($y - $grid(row_base)) / $grid(row_step)}]
  set segment [spare_segment $centre $x]
  set width   [expr {min($grid(width), [lindex $segment 1] - [lindex $segment 0])}]

  set lines {}
  set used  {}
  foreach entry $grid(contents) {
    set cell_width [lindex $entry 2]
    set placed 0
    for {set line 0} {$line < [llength $lines]} {incr line} {
      if {[lindex $used $line] + $cell_width <= $width} {
        lset lines $line [concat [lindex $lines $line] [list $entry]]
        lset used $line [expr {[lindex $used $line] + $cell_width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend lines [list $entry]
      lappend used $cell_width
    }
  }

  set places {}
  set radius 0
  for {set line 0} {$line < [llength $lines]} {incr line} {
    set offset [expr {($line + 1) / 2 * ($line % 2 ? -1 : 1)}]
    set index  [expr {max(0, min($grid(row_count) - 1, $centre + $offset))}]
    set row_y  [expr {$grid(row_base) + $index * $grid(row_step)}]
    set line_width [lindex $used $line]
    set left [expr {$x - $line_width / 2}]
    set here [spare_segment $index $x]
    if {$here ne ""} {
      set left [expr {max([lindex $here 0], min([lindex $here 1] - $line_width, $left))}]
    }
    set left [expr {$left - ($left - $grid(x0)) % $grid(site_step)}]
    foreach entry [lindex $lines $line] {
      lassign $entry kind master cell_width
      lappend places [list $kind $master $left $row_y [dict get $grid(orients) $index]]
      set cell_x [expr {$left + $cell_width / 2}]
      set cell_y [expr {$row_y + $grid(row_step) / 2}]
      set radius [expr {max($radius, abs($cell_x - $x) + abs($cell_y - $y))}]
      incr left $cell_width
    }
  }
  list $x $y $radius $places
}

# Planned distance from (x, y) to every kind of a cluster
proc spare_reach_of {x y cluster} {
  lassign $cluster cluster_x cluster_y radius
  expr {abs($x - $cluster_x) + abs($y - $cluster_y) + $radius}
}

# ===========================================================================
# Clusters
# ===========================================================================

proc spares_place {} {
  global flow
  upvar #0 spare_grid grid
  foreach setting {spare_pitch spare_reach spare_extra spare_margin spare_width
                   spare_kinds spare_tie_lo spare_tie_hi} {
    if {![info exists flow($setting)]} {
      error "spares_place: flow($setting) is not set"
    }
  }

  set db_block [ord::get_db_block]
  set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
  set core     [$db_block getCoreArea]
  set grid(x0) [$core xMin]
  set grid(y0) [$core yMin]
  set grid(x1) [$core xMax]
  set grid(y1) [$core yMax]
  set grid(margin) [expr {round($flow(spare_margin) * $dbu)}]
  set grid(width)  [expr {round($flow(spare_width) * $dbu)}]

  # ==== Rows ====
  set grid(row_base) {}
  foreach row [$db_block getRows] {
    set grid(row_step)  [[$row getSite] getHeight]
    set grid(site_step) [[$row getSite] getWidth]
    set y [[$row getBBox] yMin]
    if {$grid(row_base) eq "" || $y < $grid(row_base)} {
      set grid(row_base) $y
    }
  }
  set grid(row_count) 0
  set grid(segments)  [dict create]
  set grid(orients)   [dict create]
  foreach row [$db_block getRows] {
    set box   [$row getBBox]
    set index [expr {([$box yMin] - $grid(row_base)) / $grid(row_step)}]
    dict lappend grid(segments) $index [list [$box xMin] [$box xMax]]
    dict set grid(orients) $index [$row getOrient]
    set grid(row_count) [expr {max($grid(row_count), $index + 1)}]
  }

  # ==== Contents ====
  # Kind, master and width of every cell of a cluster, widest first
  set db [ord::get_db]
  set contents {}
  foreach {kind master} [list TIELO $flow(spare_tie_lo) TIEHI $flow(spare_tie_hi)] {
    lappend contents [list $kind [$db findMaster $master]]
  }
  foreach {kind master count} $flow(spare_kinds) {
    for {set k 0} {$k < $count} {incr k} {
      lappend contents [list $kind [$db findMaster $master]]
    }
  }
  foreach entry $contents {
    if {[lindex $entry 1] eq "NULL"} {
      error "spares_place: no master for spare kind [lindex $entry 0]"
    }
  }
  set grid(contents) [lsort -integer -decreasing -index 2 [lmap entry $contents {
    list {*}$entry [[lindex $entry 1] getWidth]
  }]]

  # ==== Lattice ====
  # Points (i, j) a pitch apart from the core's lower left corner, with
  # i + j odd, leave no point of the core farther than the pitch from one
  # of them. Points beyond the edge are drawn in to it, points on a macro
  # or a block move to the nearest free place, and a point that lands
  # within half a pitch of one already kept is dropped.
  set pitch [expr {round($flow(spare_pitch) * $dbu)}]
  set far   [expr {round(40.0 * $dbu)}]
  set sites {}
  for {set j 0} {$grid(y0) + ($j - 1) * $pitch < $grid(y1)} {incr j} {
    for {set i 0} {$grid(x0) + ($i - 1) * $pitch < $grid(x1)} {incr i} {
      if {($i + $j) % 2 == 0} {
        continue
      }
      set x [expr {$grid(x0) + $i * $pitch}]
      set y [expr {$grid(y0) + $j * $pitch}]
      set outside [expr {max(0, $grid(x0) - $x, $x - $grid(x1)) + max(0, $grid(y0) - $y, $y - $grid(y1))}]
      if {$outside >= $pitch} {
        continue
      }
      set point [spare_free_point $x $y $far]
      if {$point eq ""} {
        continue
      }
      lassign $point px py
      set near 0
      foreach site $sites {
        if {abs([lindex $site 0] - $px) + abs([lindex $site 1] - $py) < $pitch / 2} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend sites $point
      }
    }
  }
  set clusters [lmap site $sites {spare_plan {*}$site}]
  set lattice_count [llength $clusters]

  # ==== Cover ====
  # Every standard cell's planned distance to a whole cluster. Where a
  # cell is beyond the reach, a cluster is added at the nearest free
  # place, unless none there would serve it (the narrow strips beside the
  # blocks); the cells around it are then left as they are.
  set cells {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                     [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set distances [lmap cell $cells {
    lassign $cell - x y
    set best inf
    foreach cluster $clusters {
      set best [expr {min($best, [spare_reach_of $x $y $cluster])}]
    }
    set best
  }]

  set reach  [expr {round($flow(spare_reach) * $dbu)}]
  set waived [dict create]
  set added  0
  while {$added < $flow(spare_extra)} {
    set worst -1
    set worst_distance $reach
    for {set k 0} {$k < [llength $cells]} {incr k} {
      if {[lindex $distances $k] > $worst_distance && ![dict exists $waived $k]} {
        set worst $k
        set worst_distance [lindex $distances $k]
      }
    }
    if {$worst < 0} {
      break
    }
    lassign [lindex $cells $worst] cell_name x y
    set point [spare_free_point $x $y $reach]
    set cluster {}
    if {$point ne ""} {
      set cluster [spare_plan {*}$point]
    }
    if {$cluster eq "" || [spare_reach_of $x $y $cluster] > $reach} {
      set count 0
      for {set k 0} {$k < [llength $cells]} {incr k} {
        lassign [lindex $cells $k] - cell_x cell_y
        if {abs($cell_x - $x) + abs($cell_y - $y) < $reach / 4} {
          dict set waived $k 1
          incr count
        }
      }
      puts [format "spares: no cluster serves %s (%.2f, %.2f) within %.1f um, %d cells around it left" \
              $cell_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $flow(spare_reach) $count]
      continue
    }
    lappend clusters $cluster
    incr added
    puts [format "spares: cluster c%03d added at (%.2f, %.2f) for %s, %.2f um from the clusters before" \
            [expr {[llength $clusters] - 1}] [expr {double([lindex $point 0]) / $dbu}] \
            [expr {double([lindex $point 1]) / $dbu}] $cell_name [expr {double($worst_distance) / $dbu}]]
    set distances [lmap cell $cells distance $distances {
      lassign $cell - x y
      expr {min($distance, [spare_reach_of $x $y $cluster])}
    }]
  }

  # ==== Cells and ties ====
  # Every input of a cluster is tied low by the cluster's own TIELO. The
  # flop is left without dont_touch, which would stop the tree builder;
  # its clock is tied low, so no tree reaches it.
  set spare_count 0
  set spare_area  0.0
  set untouched   {}
  for {set number 0} {$number < [llength $clusters]} {incr number} {
    set label  [format c%03d $number]
    set lo_net [odb::dbNet_create $db_block spare_${label}_lo]
    lappend untouched $lo_net
    set counts [dict create]
    foreach place [lindex $clusters $number 3] {
      lassign $place kind master x y orient
      if {$kind in {TIELO TIEHI}} {
        set cell_name spare_${label}_[string tolower $kind]
      } else {
        set k [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        set cell_name spare_${label}_[string tolower $kind]_$k
        dict incr counts $kind
      }
      set inst [odb::dbInst_create $db_block $master $cell_name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        # The TIEHI's output stays open, as in release 1.2, until a fix
        # takes it
        if {[$mterm getIoType] eq "INPUT" || $kind eq "TIELO"} {
          $iterm connect $lo_net
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$kind ne "DFF"} {
        lappend untouched $inst
      }
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  # The supplies are joined before dont_touch is set, because dont_touch
  # refuses every later connection
  global_connect
  foreach object $untouched {
    $object setDoNotTouch 1
  }

  set farthest 0
  for {set k 0} {$k < [llength $cells]} {incr k} {
    if {![dict exists $waived $k]} {
      set farthest [expr {max($farthest, [lindex $distances $k])}]
    }
  }
  puts [format "spares: %d clusters, %d on the %.1f um lattice and %d added, %d cells, %.2f um2;\
                farthest cell %.2f um from a whole cluster as planned, %d cells left where none fits" \
          [llength $clusters] $lattice_count $flow(spare_pitch) $added $spare_count $spare_area \
          [expr {double($farthest) / $dbu}] [dict size $waived]]
}

spares_place
