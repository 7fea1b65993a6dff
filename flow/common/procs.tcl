# ---------------------------------------------------------------------------
# procs.tcl : floorplan procedures of both levels
# ---------------------------------------------------------------------------

# ===========================================================================
# Grid
# ===========================================================================

set row_height 0.270
set site_width 0.054

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-9) * $pitch}
}

# ===========================================================================
# Areas
# ===========================================================================

# Standard cells of the netlist as read, taps and fill aside
proc std_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Macros, those of the named master aside
proc macro_area {{except {}}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $except} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# ===========================================================================
# Macros
# ===========================================================================

# The one macro instance whose name matches the pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: '$pattern' matches [llength $found] macros: $found"
  }
  return [lindex $found 0]
}

proc macro_size {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Every memory has its pins on the west edge of its LEF, so facing east is
# a mirror about the y axis
proc place_memory {name x y facing} {
  set orient [dict get {west R0 east MY} $facing]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ===========================================================================
# Pins
# ===========================================================================

# Ports whose names match any of the patterns, bus bits included
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -unique $names
}

proc pins_on_side {side patterns {span *}} {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "pins_on_side: nothing matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $side:$span
}

# scan_en is held by case analysis in every mode, so timing gives its tree
# no slew at all and repair leaves it weak. It is repaired and counted with
# the port free, and the mode's value is set again after.
proc scan_en_value {} {
  expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"}
}

proc repair_design_scan_free {} {
  unset_case_analysis [get_ports scan_en]
  repair_design_all
  set_case_analysis [scan_en_value] [get_ports scan_en]
}

proc electrical_misses_scan_free {} {
  unset_case_analysis [get_ports scan_en]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis [scan_en_value] [get_ports scan_en]
  return $misses
}

# ===========================================================================
# Speed grades
# ===========================================================================

# A grade that drops into the base grade's slot takes its die and its pin
# places from the base grade's routed DEF, by a generated settings file
# (scripts/outline_from_def.py): flow(outline_die) is the die in
# micrometres and flow(outline_pins) a list of {port layer x0 y0 x1 y1}
# in database units. The base grade sets neither.
proc outline_die {} {
  if {[info exists ::flow(outline_die)]} {
    return $::flow(outline_die)
  }
  return {}
}

proc place_pins_as_listed {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  if {$dbu != $::flow(outline_dbu)} {
    error "place_pins_as_listed: the list is in $::flow(outline_dbu) units a micrometre, the database in $dbu"
  }
  set listed [dict create]
  foreach pin $::flow(outline_pins) {
    lassign $pin name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "place_pins_as_listed: port $name of the list is not in the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    dict set listed $name 1
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $listed [$bterm getName]]} {
      error "place_pins_as_listed: port [$bterm getName] has no listed place"
    }
  }
  puts "floorplan: [dict size $listed] pins placed as listed"
}

# Scripts that a grade adds at named points of a stage. The base grade
# lists none.
proc stage_hooks {point} {
  if {![info exists ::flow(hooks,$point)]} {
    return
  }
  foreach script $::flow(hooks,$point) {
    puts "hook $point: $script"
    uplevel #0 [list source $script]
  }
}
