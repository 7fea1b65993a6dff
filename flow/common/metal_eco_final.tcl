# ---------------------------------------------------------------------------
# metal_eco_final.tcl : checks and results of a metal-only change
# ---------------------------------------------------------------------------

# The spliced DEF holds the level's wiring and the routed nets of the change
source flow/common/setup.tcl
read_def $::env(DEF_IN)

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
puts "metal_eco_final: $faults wiring faults, $markers markers"
if {$faults > 0 || $markers > 0} {
  error "metal_eco_final: the routed database is not clean"
}

# ===========================================================================
# Results
# ===========================================================================

write_db  $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
