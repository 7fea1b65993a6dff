# ---------------------------------------------------------------------------
# spares_list_fault.tcl : spare list of a layout short of one spare
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
read_db $results/final.odb

# One inverter of the first cluster is taken out, and the list must
# refuse the cluster. dont_touch on the cell and its tie net would
# refuse the removal.
set inst [[ord::get_db_block] findInst spare_c000_inv_1]
if {$inst eq "NULL"} {
  error "spares_list_fault: spare_c000_inv_1 is not in the layout"
}
$inst setDoNotTouch 0
[[$inst findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $inst

set results $::env(FAULT_DIR)
if {![catch {source flow/common/hooks/spares_list.tcl} message]} {
  error "spares_list_fault: the list was written for a cluster short of a cell"
}
if {![string match "*clusters without * cells: c000 (*)" $message]} {
  error "spares_list_fault: the list failed, but not on the short cluster: $message"
}
puts "spares_list_fault: the cluster short of a cell fails, as it must ($message)"
