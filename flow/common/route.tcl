# ---------------------------------------------------------------------------
# route.tcl : global route, repair on its wires, detailed route
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_design cts

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_global_routing_layer_adjustment $flow(route_layers) $flow(route_adjustment)

# ===========================================================================
# Memory pin strips
# ===========================================================================

# Between a memory's pins and its M4 obstruction lie the ends of its
# supply bars. An M5 via dropped there shorts its M4 landing to a bar,
# which the router's own check missed after a reroute, so M5 is kept out
# of the strip and the pins are entered on M4 from outside.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  set box [$inst getBBox]
  set x0  [expr {double([$box xMin]) / $dbu}]
  set x1  [expr {double([$box xMax]) / $dbu}]
  set y0  [expr {double([$box yMin]) / $dbu}]
  set y1  [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] in {MY R180}} {
    set strip [list [expr {$x1 - $flow(pin_strip)}] $y0 $x1 $y1]
  } else {
    set strip [list $x0 $y0 [expr {$x0 + $flow(pin_strip)}] $y1]
  }
  create_obstruction -region $strip -layer M5 -except_pg
}

# ===========================================================================
# Global route
# ===========================================================================

# Without -allow_congestion an overflow stops the stage here, ahead of the
# detailed route
global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute
stage_hooks route_global

repair_design_scan_free
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement
global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_repaired
write_db $results/groute.odb

# ===========================================================================
# Detailed route
# ===========================================================================

use_extraction_rules $platform/rcx_patterns.rules
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $flow(route_iterations)
repair_after_route $flow(setup_margin) $flow(hold_margin) $platform/rcx_patterns.rules
set markers [route_cleanup]
puts "route: $markers markers after the last repair"
if {$markers > 0} {
  error "route: $markers markers are left"
}

# ===========================================================================
# Results
# ===========================================================================

# The database goes out ahead of the extraction, which drops the router's
# patches. The next stage reads the parasitics from the SPEF.
report_units $results/route_units.rpt $results/synth_insts.txt
write_db  $results/route.odb
write_def $results/route.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
