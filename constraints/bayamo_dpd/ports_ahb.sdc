# ---------------------------------------------------------------------------
# ports_ahb.sdc : AHB-Lite subordinate, irq and hresetn
# ---------------------------------------------------------------------------

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]

# ==== Bus budgets ====
# The hclk tree carries scan_clk in both test modes.
if {$mode eq "func"} {
  set outside [at_mean_arrival hclk_root]
  set budget  1000.00
} else {
  set outside [at_mean_arrival scan_clk_hclk]
  set budget  3000.00
}

set_input_delay  {*}$outside -max $budget $ahb_inputs
set_input_delay  {*}$outside -min 0.00    $ahb_inputs
set_output_delay {*}$outside -max $budget $ahb_outputs
set_output_delay {*}$outside -min 0.00    $ahb_outputs

# ==== Reset ====
# hresetn may change at any time, so it has no hold check. Its synchronizer
# on the hclk tree must see it within one hclk period.
set_max_delay 2500.00 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
