# ---------------------------------------------------------------------------
# spares_fix.tcl : spare cells held where placement left them
# ---------------------------------------------------------------------------

# Later legalization moved the spares of the narrow channels by up to
# 10 um along them, out of reach of the cells they serve, so their places
# are fixed from the end of placement on. In a proc, so that no variable
# of the stage is changed.
proc spares_fix {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    error "spares_fix: the layout holds no spare cell"
  }
  puts "spares: $count cells fixed in place"
}

spares_fix
