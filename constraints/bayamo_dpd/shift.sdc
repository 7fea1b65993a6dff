# ---------------------------------------------------------------------------
# shift.sdc : bayamo_dpd in scan shift
# ---------------------------------------------------------------------------

set mode shift
set constraint_dir [file dirname [info script]]

source /opt/signoff/sdc.tcl
source $constraint_dir/clocks.sdc

# ==== Mode selection ====
# Shift holds test_mode high at the port.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high at the port, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# Flops pass no constant in timing, so each synchronizer output that steers a
# clock gate or mux is held as well. The flops keep only QN, which carries the
# inverse of the stage.
# tx_clk controller, test_mode_sync high: the gate follows the pulse window.
set_case_analysis 0 [get_pins {u_occ_tx.u_sync_mode.stage2[0]$_DFF_P_/QN}]
# tx_clk controller, scan_en_sync high: the mux takes scan_clk.
set_case_analysis 0 [get_pins {u_occ_tx.u_sync_mode.stage2[1]$_DFF_P_/QN}]
# orx_clk controller, test_mode_sync high: the gate follows the pulse window.
set_case_analysis 0 [get_pins {u_occ_orx.u_sync_mode.stage2[0]$_DFF_P_/QN}]
# orx_clk controller, scan_en_sync high: the mux takes scan_clk.
set_case_analysis 0 [get_pins {u_occ_orx.u_sync_mode.stage2[1]$_DFF_P_/QN}]
# hclk root, stage 2 high: the gate enable is clear.
set_case_analysis 0 [get_pins {u_hclk_root.u_sync_mode.stage2$_DFF_P_/QN}]
# hclk root, stage 3 high: the gate is shut and the mux takes scan_clk.
set_case_analysis 0 [get_pins {u_hclk_root.stage3$_DFF_P_/QN}]

source $constraint_dir/derates.sdc
source $constraint_dir/boundary.sdc
source $constraint_dir/ports_tx.sdc
source $constraint_dir/ports_orx.sdc
source $constraint_dir/ports_ahb.sdc
source $constraint_dir/ports_test.sdc
source $constraint_dir/crossings.sdc
