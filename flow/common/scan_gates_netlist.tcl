# ---------------------------------------------------------------------------
# scan_gates_netlist.tcl : routed netlist with the gates' test pins joined again
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_db $results/final.odb
source flow/common/scan_gates.tcl
write_verilog $::env(NETLIST)
