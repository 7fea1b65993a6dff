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

# ==== scan_en taps ====
# The controllers' scan_en synchronizers count the capture pulses from the
# synchronized fall of scan_en, so a rise must not reach the first SE pins
# before the last pulse. Where a grade sets it, the synchronizers take
# scan_en from a tap of their own beside the port buffer, and a chain of
# delay buffers ahead of the SE tree holds every SE pin back; repair may
# remove neither (release 1.1 made this fix in its patch stage).
if {[info exists flow(scan_en_delay)]} {
  set db_block [ord::get_db_block]
  set port_buffers {}
  foreach iterm [[[$db_block findBTerm scan_en] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend port_buffers [$iterm getInst]
    }
  }
  if {[llength $port_buffers] != 1} {
    error "place: scan_en has [llength $port_buffers] loads at the port, its buffer alone expected"
  }
  set port_buffer [lindex $port_buffers 0]
  set port_net [[$port_buffer findITerm Y] getNet]
  set tree_loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend tree_loads $iterm
    }
  }
  set tap [odb::dbInst_create $db_block [[ord::get_db] findMaster $flow(port_buffer)] scan_en_sync_tap]
  set tap_net [odb::dbNet_create $db_block scan_en_sync]
  [$tap findITerm A] connect $port_net
  [$tap findITerm Y] connect $tap_net
  set moved 0
  foreach iterm $tree_loads {
    if {[lsearch -exact $flow(scan_en_sync_loads) [string map {\\ {}} [[$iterm getInst] getName]]] >= 0} {
      $iterm disconnect
      $iterm connect $tap_net
      incr moved
    }
  }
  if {$moved != [llength $flow(scan_en_sync_loads)]} {
    error "place: $moved of [llength $flow(scan_en_sync_loads)] scan_en synchronizers found on the port buffer"
  }
  lassign $flow(scan_en_delay) delay_master stages
  set previous $port_net
  set delays {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [odb::dbInst_create $db_block [[ord::get_db] findMaster $delay_master] scan_en_delay_$stage]
    set net [odb::dbNet_create $db_block scan_en_delay_net_$stage]
    [$delay findITerm A] connect $previous
    [$delay findITerm Y] connect $net
    lappend delays $delay
    set previous $net
  }
  foreach iterm $tree_loads {
    if {[$iterm getNet] eq $port_net} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  # New cells stand on the port buffer until legalization spreads them
  set location [$port_buffer getLocation]
  foreach inst [list $tap {*}$delays] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  global_connect
  puts "place: scan_en tap drives $moved synchronizers, $stages $delay_master ahead of [expr {[llength $tree_loads] - $moved}] loads"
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

stage_hooks place_global

estimate_parasitics -placement
repair_design_scan_free
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
improve_placement
stage_hooks place_end
check_placement

# ===========================================================================
# Results
# ===========================================================================

estimate_parasitics -placement
report_stage place
report_units $results/place_units.rpt $results/synth_insts.txt
write_db  $results/place.odb
write_def $results/place.def
