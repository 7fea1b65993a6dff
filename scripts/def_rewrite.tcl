# ---------------------------------------------------------------------------
# def_rewrite.tcl : a DEF read and written again by OpenROAD
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
write_def $::env(DEF_OUT)
