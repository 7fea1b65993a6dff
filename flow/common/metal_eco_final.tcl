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

set db_block [ord::get_db_block]
set marked 0
set handle [open $results/metal_dont_touch.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$db_block findInst $name] : [$db_block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal_eco_final: no $kind $name to mark dont_touch"
  }
  $object setDoNotTouch 1
  incr marked
}
close $handle
puts "metal_eco_final: dont_touch set again on $marked cells and nets"

write_db  $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
