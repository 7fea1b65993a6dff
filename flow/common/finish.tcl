# ---------------------------------------------------------------------------
# finish.tcl : fill, checks, extraction and the final database
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_design eco

# ===========================================================================
# Fill and supplies
# ===========================================================================

filler_placement $flow(fill_cells)
global_connect
check_placement

# ===========================================================================
# Checks
# ===========================================================================

set faults [check_wiring]
drt::check_drc -output_file $results/final_drc.rpt
set in [open $results/final_drc.rpt]
set markers [regexp -all {violation type} [read $in]]
close $in
puts "finish: $faults wiring faults, $markers markers"
if {$faults > 0 || $markers > 0} {
  error "finish: the routed database is not clean"
}

# ===========================================================================
# Results
# ===========================================================================

# The database and DEF go out before extraction, which drops the
# router's patches
write_db  $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
report_clock_skew > $results/final_skew.rpt
report_units $results/final_units.rpt $results/synth_insts.txt
