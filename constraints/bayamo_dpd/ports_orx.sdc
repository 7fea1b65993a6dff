# ---------------------------------------------------------------------------
# ports_orx.sdc : observation input and orx_rst_n
# ---------------------------------------------------------------------------

set orx_inputs [get_ports {s_axis_orx_tvalid s_axis_orx_tdata[*]}]

# ==== Stream budget ====
if {$mode eq "shift"} {
  set outside     [at_mean_arrival scan_clk_orx]
  set input_delay 3000.00
} else {
  set outside     [at_mean_arrival orx_clk_occ]
  set input_delay 900.00
}

set_input_delay {*}$outside -max $input_delay $orx_inputs
set_input_delay {*}$outside -min 0.00         $orx_inputs

# ==== Reset ====
# orx_rst_n may change at any time, so it has no hold check. Its synchronizers
# on the orx_clk and hclk trees must see it within one orx_clk period.
set_max_delay $grade_orx_period -ignore_clock_latency -from [get_ports orx_rst_n]
set_false_path -hold -from [get_ports orx_rst_n]
