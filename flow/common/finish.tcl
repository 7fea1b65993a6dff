# ---------------------------------------------------------------------------
# finish.tcl : fill, checks, extraction and the final database
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_design eco

# Release 1.1's layout is the last one without spares, and the spare stage
# starts from it
set name final
if {[info exists ::env(FINISH_NAME)]} {
  set name $::env(FINISH_NAME)
}

# ===========================================================================
# Fill and supplies
# ===========================================================================

filler_placement $flow(fill_cells)
global_connect
check_placement

# ===========================================================================
# Checks
# ===========================================================================

set faults [wiring_fault_count]
drt::check_drc -output_file $results/${name}_drc.rpt
set in [open $results/${name}_drc.rpt]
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
write_db  $results/$name.odb
write_def $results/$name.def
write_verilog $results/$name.v
stage_hooks finish_written

use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $name
report_clock_skew > $results/${name}_skew.rpt
report_units $results/${name}_units.rpt $results/synth_insts.txt
