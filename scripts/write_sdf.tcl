# ---------------------------------------------------------------------------
# write_sdf.tcl : routed delays of a level at one corner
# ---------------------------------------------------------------------------

source flow/common/setup.tcl

set corner $::env(CORNERS)
set sdf    $::env(SDF_FILE)

# Design
read_db $::env(ODB_FILE)

# Only the port drivers and loads are read. The mode files hold test_mode
# and scan_en by case analysis, which would drop the very arcs that a mode
# change runs through.
read_sdc constraints/$block/boundary.sdc
source $platform/setRC.tcl

# Parasitics
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Delays
write_sdf -corner $corner -divider / -digits 3 -compute_unused_arcs $sdf
puts "write_sdf: $corner delays in $sdf"
