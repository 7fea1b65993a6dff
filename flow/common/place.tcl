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
# Scan chains and port buffers
# ===========================================================================

source flow/common/scan_stitch.tcl

# Lockup latches are new instances, so their supply pins join the grid here
global_connect

# Ports held by case analysis get no buffer from buffer_ports, so test_mode
# and scan_en are given theirs by hand, and scan_en its tree by repair
set_opt_config -keep_port_buffers 1
buffer_ports -buffer_cell $flow(port_buffer)
foreach port {test_mode scan_en} {
  set buffer [insert_buffer -buffer_cell $flow(port_buffer) -buffer_name ${port}_port \
                -net [get_name [get_nets -of_objects [get_ports $port]]]]
  set_dont_touch $buffer
}

# ==== Test clock legs ====
# A clock that reaches its trees' muxes as data would be buffered for
# length by repair with small cells, which cost the scan_clk leg 130 ps
# at SS. Its port buffer is made strong and drives the muxes alone, the
# net is routed as a clock, and repair leaves both as they are.
foreach {port master} $flow(clock_legs) {
  set port_net [[ord::get_db_block] findNet $port]
  set buffers [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $buffers] != 1} {
    error "place: clock leg $port has [llength $buffers] loads at the port, one expected"
  }
  set buffer [lindex $buffers 0]
  $buffer swapMaster [[ord::get_db] findMaster $master]
  set leg [[$buffer findITerm Y] getNet]
  $leg setSigType CLOCK
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$leg getName]]
  puts "place: clock leg $port, [$buffer getName] ($master) drives [expr {[llength [$leg getITerms]] - 1}] pins"
}

# ===========================================================================
# Repair and legalization
# ===========================================================================

estimate_parasitics -placement
repair_design_scan_free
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
