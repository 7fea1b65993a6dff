# ---------------------------------------------------------------------------
# capture.sdc : dpd_branch in at-speed capture
# ---------------------------------------------------------------------------

set mode capture
set constraint_dir [file dirname [info script]]

source /opt/signoff/sdc.tcl
source $constraint_dir/clocks.sdc

# ==== Mode selection ====
# Capture holds test_mode high at the port, so the tables read as zero.
set_case_analysis 1 [get_ports test_mode]
# Capture holds scan_en low at the port, so the flops load their logic.
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/derates.sdc
source $constraint_dir/boundary.sdc
source $constraint_dir/ports_tx.sdc
source $constraint_dir/ports_orx.sdc
source $constraint_dir/ports_test.sdc
source $constraint_dir/crossings.sdc
