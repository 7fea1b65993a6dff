# ---------------------------------------------------------------------------
# eco.tcl : last repairs of one mode on the routed database
# ---------------------------------------------------------------------------

# The make rule runs this once a mode, each session on the database of
# the last, with that mode's constraints as SDC_FILE. The routed repair
# saw the func constraints alone: shift times the paths between the trees,
# which all carry the test clock there, and its hold is mended here.
# Capture times the datapath at speed with the tables read as zero, and
# its setup is mended here as well.
set mode     $::env(ECO_MODE)
set from     $::env(ECO_FROM)

source flow/common/setup.tcl
read_design $from

# The parasitics come from the SPEF of the last session: extracting here
# would drop the router's patches from the database that goes on
set db_block [ord::get_db_block]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
use_extraction_rules $platform/rcx_patterns.rules
read_spef $results/$from.spef
report_stage eco_${mode}_before

# ===========================================================================
# Repair
# ===========================================================================

# A mode that meets setup and hold is left alone, so that no reroute
# touches a clean layout for margin alone
proc worst {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  regexp {(-?[\d.]+)} [lindex [split [string trim $text] \n] end] -> slack
  return $slack
}
set setup [worst max]
set hold  [worst min]
set electrical [electrical_misses_scan_free]
puts "eco: mode $mode, worst setup $setup ps, worst hold $hold ps, $electrical slew and load misses"
stage_hooks eco_start

# Setup counts in the modes at speed
set at_speed [expr {$mode in {func capture}}]
set clean [expr {$hold >= 0 && (!$at_speed || $setup >= 0) && $electrical == 0}]

if {$clean} {
  file copy -force $results/$from.odb  $results/eco_$mode.odb
  file copy -force $results/$from.spef $results/eco_$mode.spef
} else {
  # Cells that stand keep their places, so that only new and resized
  # cells move and the router touches few nets
  set locked {}
  foreach inst [$db_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # The routed wires load scan_en's tree more than the estimates did
  global_route -start_incremental
  repair_design_scan_free
  if {$at_speed} {
    repair_timing -setup -setup_margin $flow(setup_margin)
  }
  repair_timing -hold -hold_margin $flow(hold_margin)
  detailed_placement
  global_route -end_incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  detailed_route -output_drc $results/eco_${mode}_drc.rpt -droute_end_iter $flow(route_iterations)
  set markers [route_cleanup]
  puts "eco: mode $mode, $markers markers"
  if {$markers > 0} {
    error "eco: $markers markers are left after the reroute of mode $mode"
  }

  # ===========================================================================
  # Results
  # ===========================================================================

  write_db $results/eco_$mode.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco_$mode.spef
  report_stage eco_$mode
}
