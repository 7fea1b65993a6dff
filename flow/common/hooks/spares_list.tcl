# ---------------------------------------------------------------------------
# spares_list.tcl : spare list of the written layout
# ---------------------------------------------------------------------------

# The work runs in a proc, so that the stage's own variables (the finish
# stage's name) stay as they were
proc spares_list {} {
  global flow results block
  if {![info exists flow(spare_kinds)]} {
    error "spares_list: flow(spare_kinds) is not set"
  }
  set db_block [ord::get_db_block]
  set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

  # A list of an earlier run must not outlive a failure here
  set spare_file $results/spares.txt
  file delete $spare_file

  # ==== Spares by cluster ====
  # Kinds by the lower-case word in the cell names
  set spare_names [dict create tielo TIELO tiehi TIEHI]
  foreach {kind master count} $flow(spare_kinds) {
    dict set spare_names [string tolower $kind] $kind
  }
  set cluster_size 2
  foreach {kind master count} $flow(spare_kinds) {
    incr cluster_size $count
  }

  set spares  {}
  set members [dict create]
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)(?:_([0-9]+))?$} $name -> cluster word index]
        || ![dict exists $spare_names $word]} {
      error "spares_list: $name is not a spare cell name"
    }
    lappend spares [list $inst [dict get $spare_names $word] $cluster]
    dict incr members $cluster
  }

  # A cluster short of a cell lost it to a later stage
  set short {}
  dict for {cluster count} $members {
    if {$count != $cluster_size} {
      lappend short "$cluster ($count)"
    }
  }
  if {[llength $spares] == 0} {
    error "spares_list: the layout holds no spare cell"
  }
  if {[llength $short] > 0} {
    error "spares_list: clusters without $cluster_size cells: [join $short {, }]"
  }

  # ==== List ====
  # Every input pin is listed with its net. The tie cells have none, so
  # they are listed with a dash.
  set handle [open $spare_file w]
  puts $handle "# $block spare cells, written by flow/common/hooks/spares_list.tcl from the written database (generated)"
  puts $handle "# cell  kind  master  cluster  x_um  y_um  tied_pins"
  set spare_area 0.0
  foreach entry $spares {
    lassign $entry inst kind cluster
    set box    [$inst getBBox]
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
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  close $handle
  puts [format "spares: %d cells in %d clusters, %.2f um2, listed in %s" \
          [llength $spares] [dict size $members] $spare_area $spare_file]
}

spares_list
