# ---------------------------------------------------------------------------
# scan_gates.tcl : clock gates' test pins joined to scan_en
# ---------------------------------------------------------------------------

# Every clock gate of the design, whether the RTL placed it or synthesis
# added it, must pass the clock in shift, or the registers behind it stop
# their chains. The step ties the test pins low instead when
# SCAN_GATE_TEST is low, which only the fault target asks for.
set gate_block [ord::get_db_block]
set gate_net   [[$gate_block findBTerm scan_en] getNet]
if {[info exists ::env(SCAN_GATE_TEST)] && $::env(SCAN_GATE_TEST) eq "low"} {
  set tie [odb::dbInst_create $gate_block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_gate_tie]
  set gate_net [odb::dbNet_create $gate_block scan_gate_tie_net]
  [$tie findITerm L] connect $gate_net
}

set gates_joined 0
foreach inst [$gate_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] ||
      ![string match $flow(clock_gate_names) [$inst getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  $test_pin disconnect
  $test_pin connect $gate_net
  incr gates_joined
}
puts "scan_gates: $gates_joined clock gates' test pins on [$gate_net getName]"
