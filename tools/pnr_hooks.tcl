# ---------------------------------------------------------------------------
# pnr_hooks.tcl : layout tool's own commands behind neutral names
# ---------------------------------------------------------------------------

# Repair of every net. laypnr leaves the nets of ports under case analysis
# with all their loads unless asked (RSZ-9702), and scan_en is held so in
# every mode.
proc repair_design_all {args} {
  repair_design -case_ports {*}$args
}

# Extraction rules for the tool's own estimates after routing
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Setup and hold repair on the routed database, extracted with the rules
proc repair_after_route {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Gate delays as sign-off's timer reads them. laypnr by default times the
# inputs of a gate that carry one signal as switching together, and in
# capture that made the complex product 107 ps short where sign-off found
# +24.9 ps.
proc time_inputs_apart {} {
  set_joint_inputs 0
}

# Cleanup of the detailed router's last markers, which returns how many
# are left
proc route_cleanup {} {
  return [finish_route]
}

# Opens, shorts and dangling wires of the routed database, as a count
proc wiring_fault_count {} {
  return [check_wiring]
}
