# ---------------------------------------------------------------------------
# place.tcl : placement stage, global and detailed, with repair
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_design floorplan

# ===========================================================================
# Global placement
# ===========================================================================

# The placer's own repair passes are left out, because early in the
# spread they buffered a sixth of the top's area. Repair after placement
# needs about a seventh as many buffers.
global_placement -timing_driven -routability_driven -density $flow(density) \
  -keep_resize_below_overflow 0
write_db  $results/global_place.odb
write_def $results/global_place.def

# ===========================================================================
# Repair and legalization
# ===========================================================================

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
improve_placement
check_placement

# ===========================================================================
# Results
# ===========================================================================

estimate_parasitics -placement
report_stage place
report_units $results/place_units.rpt $results/synth_insts.txt
write_db  $results/place.odb
write_def $results/place.def
