# ---------------------------------------------------------------------------
# synth_metal.tcl : gatesyn onto the spare masters alone
# ---------------------------------------------------------------------------

# The words of synth.tcl, and cells=A,B,.. for the masters that the
# spares hold. Every other library cell is barred just before synthesis,
# so the flow's script itself stays as it is.
set cells {}
set words {}
foreach word $argv {
  if {[regexp {^cells=(.*)$} $word -> list]} {
    set cells [split $list ,]
  } else {
    lappend words $word
  }
}
if {$cells eq ""} {
  error "synth_metal.tcl: cells= is missing"
}
set argv $words

rename synthesize synthesize_all
proc synthesize {args} {
  global cells
  set barred {}
  foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $cells} {
      lappend barred [get_name $cell]
    }
  }
  unset_dont_use -quiet $cells
  set_dont_use [lsort -unique $barred]
  synthesize_all {*}$args
}

source tools/synth.tcl
