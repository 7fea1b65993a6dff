# ---------------------------------------------------------------------------
# abstract.tcl : LEF and timing view of a placed block, one corner
# ---------------------------------------------------------------------------

# One session writes one corner: with both loaded, the FF view would get
# the SS clock-to-output and hide hold misses at the top.
set view_corner $::env(CORNER)

# The views are written without the constraints' driving cells, which
# the model would otherwise count into every arc once more at the top.
proc set_driving_cell {args} {}

source flow/common/setup.tcl
read_design place
estimate_parasitics -placement

write_timing_model -corner $view_corner -library_name ${block}_$view_corner $results/${block}_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$block.lef
}
