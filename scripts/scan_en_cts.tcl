# ---------------------------------------------------------------------------
# scan_en_cts.tcl : netlist and estimated parasitics of a clock-tree stage
# ---------------------------------------------------------------------------

source flow/common/setup.tcl

# The estimate leaves out every net that case analysis holds, and the mode
# files hold scan_en, test_mode and the synchronizers behind them. The
# constraints are read without their constants, so that those nets are
# estimated too. The clocks stay, for the clock wires' own values.
rename set_case_analysis set_case_analysis_as_written
proc set_case_analysis {args} {}
read_design cts

estimate_parasitics -placement -spef_file $::env(SPEF_OUT)

# Physical cells stay in, as in the final netlist
write_verilog $::env(NETLIST_OUT)
puts "scan_en_cts: $block netlist and placement estimates written"
