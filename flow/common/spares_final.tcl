# ---------------------------------------------------------------------------
# spares_final.tcl : checks and results of the level with its spares
# ---------------------------------------------------------------------------

# The spliced DEF holds release 1.1's wiring and the routed tie nets
source flow/common/setup.tcl
read_def $results/spares_spliced.def

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::flow(dont_use)
time_inputs_apart

# ===========================================================================
# Checks
# ===========================================================================

check_placement
set faults [wiring_fault_count]
drt::check_drc -output_file $results/final_drc.rpt
set in [open $results/final_drc.rpt]
set markers [regexp -all {violation type} [read $in]]
close $in
puts "spares_final: $faults wiring faults, $markers markers"
if {$faults > 0 || $markers > 0} {
  error "spares_final: the routed database is not clean"
}

# ===========================================================================
# Results
# ===========================================================================

write_db  $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
report_clock_skew > $results/final_skew.rpt
report_units $results/final_units.rpt $results/synth_insts.txt
