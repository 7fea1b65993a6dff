# ---------------------------------------------------------------------------
# func.sdc : dpd_branch in functional mode
# ---------------------------------------------------------------------------

set mode func
set constraint_dir [file dirname [info script]]

source /opt/signoff/sdc.tcl
source $constraint_dir/clocks.sdc

# ==== Mode selection ====
# Functional mode holds test_mode low at the port.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low at the port.
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/derates.sdc
source $constraint_dir/boundary.sdc
source $constraint_dir/ports_tx.sdc
source $constraint_dir/ports_orx.sdc
source $constraint_dir/ports_test.sdc
source $constraint_dir/crossings.sdc
