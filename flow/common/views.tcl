# ---------------------------------------------------------------------------
# views.tcl : LEF and timing view of a routed block, one corner
# ---------------------------------------------------------------------------

# One session writes one corner: with several loaded, the fast view would
# get the slow clock-to-output and hide hold misses at the top.
set view_corner $::env(CORNERS)

# The views are written without the constraints' driving cells, which
# the model would otherwise count into every arc once more at the top.
proc set_driving_cell {args} {}

source flow/common/setup.tcl
read_design final
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -corner $view_corner -library_name ${block}_$view_corner $results/${block}_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$block.lef
}
