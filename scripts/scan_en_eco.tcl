# ---------------------------------------------------------------------------
# scan_en_eco.tcl : proposed scan_en tree ECO, edited into the netlist
# ---------------------------------------------------------------------------

# Sourced by scan_en_timing.tcl when SCAN_EN_ECO gives the number of delay
# buffers. The new nets have no parasitics, so each takes an estimated load
# in their place. The names are those of the TF5 layout, and a name that
# no longer exists stops the session.
set delay_stages $::env(SCAN_EN_ECO)
set port_net net19457

# ==== Synchronizers off the chain ====
foreach {pin net} {{u_occ_tx.u_sync_mode.stage1[1]$_DFF_P_/D} net23629
                   {u_occ_orx.u_sync_mode.stage1[1]$_DFF_P_/D} net20309} {
  disconnect_pin [get_nets $net] [get_pins $pin]
}
make_instance scan_en_sync_tap [get_lib_cells */BUFx4_ASAP7_75t_R]
make_net scan_en_sync
connect_pin $port_net scan_en_sync_tap/A
connect_pin scan_en_sync scan_en_sync_tap/Y
connect_pin scan_en_sync {u_occ_tx.u_sync_mode.stage1[1]$_DFF_P_/D}
connect_pin scan_en_sync {u_occ_orx.u_sync_mode.stage1[1]$_DFF_P_/D}
set_load 5.0 [get_nets scan_en_sync]

# ==== Delay ahead of the SE tree ====
foreach pin {load_slew20228/A load_slew20229/A} {
  disconnect_pin $port_net $pin
}
set previous $port_net
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  make_instance scan_en_delay_$stage [get_lib_cells */BUFx2_ASAP7_75t_R]
  make_net scan_en_delay_net_$stage
  connect_pin $previous scan_en_delay_$stage/A
  connect_pin scan_en_delay_net_$stage scan_en_delay_$stage/Y
  set_load 1.0 [get_nets scan_en_delay_net_$stage]
  set previous scan_en_delay_net_$stage
}
foreach pin {load_slew20228/A load_slew20229/A} {
  connect_pin $previous $pin
}
set_load 4.0 [get_nets $previous]
