# ---------------------------------------------------------------------------
# stages.tcl : synth.tcl with inner stages written for eqcheck
# ---------------------------------------------------------------------------

# The words are those of synth.tcl. -stages leaves the netlist as it is,
# byte for byte, so the stages of this run guide the check of the netlist
# that the flow built from the same words.
rename synthesize synthesize_plain
proc synthesize {args} {
  global arg
  synthesize_plain {*}$args -stages $arg(out)/stages
}

source [file join [file dirname [info script]] synth.tcl]
