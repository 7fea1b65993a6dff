# ---------------------------------------------------------------------------
# floorplan.tcl : bayamo_dpd outline, blocks, memories and pins
# ---------------------------------------------------------------------------

# ===========================================================================
# Outline
# ===========================================================================

# Both branches count with their own synthesized cells and tables
set branch_area [dict create]
set in [open $::env(BRANCH_DIR)/synth_area.txt]
foreach {key value} [read $in] {
  dict set branch_area $key $value
}
close $in

set cell_area   [expr {[std_cell_area] + 2 * [dict get $branch_area cells]}]
set memory_area [expr {[macro_area dpd_branch] + 2 * [dict get $branch_area macros]}]
set die_area    [expr {($cell_area + $memory_area) / $flow(utilization)}]
set die_height  [snap_up [expr {sqrt($die_area / $flow(aspect))}] $row_height]
set die_width   [snap_up [expr {$die_height * $flow(aspect)}] $site_width]
# A grade in the base grade's slot keeps the base grade's die
if {[llength [outline_die]] == 4} {
  lassign [outline_die] - - die_width die_height
}
set margin      $flow(core_margin)
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# ===========================================================================
# Branches
# ===========================================================================

# Main above peaking on the east edge, the output flops a few micrometres
# from their ports. The peaking copy is mirrored about x, so both copies
# bring their inputs and write ports to the middle of the die. A channel
# is left between each copy and the die's edges, because the branch blocks
# M1 to M6 and the output wires and the corner pins need a way to the edge.
set main [find_macro u_branch_main]
set peak [find_macro u_branch_peak]
lassign [macro_size $main] branch_width branch_height
set channel  $flow(branch_edge_channel)
set branch_x [snap_down [expr {$core_right - $channel - $branch_width}] $site_width]

place_macro -macro_name $main -orientation R0 \
  -location [list $branch_x [snap_down [expr {$core_top - $channel - $branch_height}] $row_height]]
place_macro -macro_name $peak -orientation MX \
  -location [list $branch_x [snap_up [expr {$margin + $channel}] $row_height]]
foreach branch [list $main $peak] {
  [[ord::get_db_block] findInst $branch] setPlacementStatus FIRM
  set_macro_halo -macro_name $branch -halo [lrepeat 4 $flow(branch_halo)]
}

# ===========================================================================
# Memories
# ===========================================================================

set halo $flow(macro_halo)

# South edge: observation capture and the two master copies side by side.
# The observation capture takes the south-west corner beside the
# observation pins and faces the main master's back across its own
# channel. The masters face each other across the update logic.
set observation [find_macro *u_mem_obs*]
set master_main [find_macro *u_mem_master_main*]
set master_peak [find_macro *u_mem_master_peak*]
lassign [macro_size $observation] observation_width observation_height
lassign [macro_size $master_main] master_width master_height

set south_y [expr {$margin + $flow(edge_channel)}]
set row_x   [expr {$margin + $flow(edge_channel)}]
place_memory $observation $row_x $south_y east
set row_x   [expr {$row_x + $observation_width + $flow(observation_channel)}]
place_memory $master_main $row_x $south_y east
set row_x   [expr {$row_x + $master_width + $flow(master_channel)}]
place_memory $master_peak $row_x $south_y west

# West strip: the transmit capture pair stacked above the observation
# capture, pins to the east. The channel on the west lets the input wires
# climb over them on M5 and M6.
set capture_lo [find_macro *u_mem_txcap_lo*]
set capture_hi [find_macro *u_mem_txcap_hi*]
lassign [macro_size $capture_lo] capture_width capture_height
set capture_x  [expr {$margin + $flow(edge_channel)}]
set capture_y  [snap_up [expr {$south_y + $observation_height + 3 * $halo}] $row_height]
place_memory $capture_lo $capture_x $capture_y east
place_memory $capture_hi $capture_x [snap_up [expr {$capture_y + $capture_height + 2 * $halo}] $row_height] east

foreach memory [list $capture_lo $capture_hi $observation $master_main $master_peak] {
  set_macro_halo -macro_name $memory -halo [lrepeat 4 $halo]
}

# ===========================================================================
# Rows and taps
# ===========================================================================

tapcell -distance $flow(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ===========================================================================
# Pins
# ===========================================================================

# Samples and tx_clk at the middle of the west edge, outputs on the east
# edge beside their branch, observation and orx_clk on the south edge,
# register bus, hclk and test on the north edge.
set third  [expr {$die_height / 3}]
set middle [expr {$die_height / 2}]
pins_on_side left   {tx_clk} [expr {$middle - 1}]-[expr {$middle + 1}]
pins_on_side left   {s_axis_tx_* tx_rst_n} $third-[expr {2 * $third}]
pins_on_side right  {m_axis_main_*} $middle-$die_height
pins_on_side right  {m_axis_peak_*} 0-$middle
pins_on_side bottom {s_axis_orx_* orx_clk orx_rst_n}
pins_on_side top    {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq
                     scan_clk test_mode scan_en test_occ_en* scan_in* scan_out*} 0-[expr {$branch_x - 2}]
