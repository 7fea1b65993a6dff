# ---------------------------------------------------------------------------
# floorplan_b.tcl : bayamo_dpd in outline B, outline, blocks, memories, pins
# ---------------------------------------------------------------------------

# Outline A's procedures (flow/common/procs.tcl) find every object by
# query; only the arrangement differs. Sizes are read from the views.

# ===========================================================================
# Outline
# ===========================================================================

# Both branches count with their own synthesized cells and tables, as in
# outline A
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

# The slot is a hard limit: a die that misses it stops the floorplan
lassign $flow(slot) slot_width slot_height slot_area
if {$die_width > $slot_width || $die_height > $slot_height || $die_width * $die_height > $slot_area} {
  error "floorplan: die [format %.3f $die_width] by [format %.3f $die_height] um misses the slot $flow(slot)"
}
puts [format "floorplan: outline B, die %.3f by %.3f um (%.1f um2), ratio %.4f, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  [expr {100 * ($cell_area + $memory_area) / ($die_width * $die_height)}]]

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

# The branches (96.8 um wide) stack at the south-east corner, main above
# peaking, east edges at the core's east edge less outline A's channel, so
# that the output flops stay a few micrometres from their pins. The peaking
# copy is mirrored about x, so both copies bring their table write ports
# and transmit inputs to the middle of the stack, at about 40% of the die's
# height, facing the west column. Outline A's channels are kept: one to the
# die's edges and outline A's gap between the copies.
set main [find_macro u_branch_main]
set peak [find_macro u_branch_peak]
lassign [macro_size $main] branch_width branch_height
set channel  $flow(branch_edge_channel)
set branch_x [snap_down [expr {$core_right - $channel - $branch_width}] $site_width]
set peak_y   [snap_up [expr {$margin + $channel}] $row_height]
set main_y   [snap_up [expr {$peak_y + $branch_height + $flow(branch_gap)}] $row_height]

place_macro -macro_name $peak -orientation MX -location [list $branch_x $peak_y]
place_macro -macro_name $main -orientation R0 -location [list $branch_x $main_y]
foreach branch [list $main $peak] {
  [[ord::get_db_block] findInst $branch] setPlacementStatus FIRM
  set_macro_halo -macro_name $branch -halo [lrepeat 4 $flow(branch_halo)]
}
set stack_top [expr {$main_y + $branch_height}]

# ===========================================================================
# Memories
# ===========================================================================

# The west column (about 54 um) cannot hold outline A's south row of three
# memories (50.2 um) with the channels that their east-edge pins need, and
# the branches' west faces carry pins over their whole height, so no
# memory stands with its back to them. Each memory faces east into the
# column's logic strip, which faces the branches' pins.
set halo $flow(macro_halo)
set edge [expr {$margin + $flow(edge_channel)}]

# West edge: the two master copies stacked from the south, the peaking
# copy beside the peaking branch, the main copy above it beside the main
# branch, so that the update and publish logic between them and the
# branches' write ports is one channel wide
set master_main [find_macro *u_mem_master_main*]
set master_peak [find_macro *u_mem_master_peak*]
lassign [macro_size $master_main] master_width master_height
place_memory $master_peak $edge $edge east
set master_main_y [snap_up [expr {$edge + $master_height + 2 * $halo}] $row_height]
place_memory $master_main $edge $master_main_y east

# North-west corner: the transmit capture pair side by side above the
# masters, beside the input stage, each facing east
set capture_lo [find_macro *u_mem_txcap_lo*]
set capture_hi [find_macro *u_mem_txcap_hi*]
lassign [macro_size $capture_lo] capture_width capture_height
set capture_y  [snap_down [expr {$core_top - $halo - $capture_height}] $row_height]
if {$capture_y < $master_main_y + $master_height + 2 * $halo} {
  error "floorplan: the transmit capture pair overlaps the main master copy"
}
place_memory $capture_lo $edge $capture_y east
place_memory $capture_hi [snap_up [expr {$edge + $capture_width + $flow(capture_channel)}] $site_width] \
  $capture_y east

# North-west corner, east of the pair: the observation capture, facing
# east into the corridor between the column and the north band. In the
# band itself, over the main branch, it left the band's 23 um joined to
# the column by its M6 alone: global route put 1,175 gcell edges over the
# adjusted capacity around it, against outline A's 39.
set observation [find_macro *u_mem_obs*]
lassign [macro_size $observation] observation_width observation_height
set observation_x [snap_up [expr {$edge + 2 * $capture_width + 2 * $flow(capture_channel)}] $site_width]
set observation_y [snap_down [expr {$core_top - $halo - $observation_height}] $row_height]
if {$observation_x + $observation_width + $halo > $branch_x} {
  error "floorplan: the observation capture does not fit beside the transmit capture pair"
}
place_memory $observation $observation_x $observation_y east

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

# Outline A's sides. Samples and tx_clk on the west edge at the height of
# the stack's middle, outputs on the east edge beside their branch,
# observation and orx_clk on the south edge under the west column,
# register bus, hclk and test on the north edge.
set stack_middle [expr {$main_y - $flow(branch_gap) / 2}]
pins_on_side left   {tx_clk} [expr {$stack_middle - 1}]-[expr {$stack_middle + 1}]
pins_on_side left   {s_axis_tx_* tx_rst_n} [expr {$stack_middle - 20}]-[expr {$stack_middle + 20}]
pins_on_side right  {m_axis_main_*} $main_y-$stack_top
pins_on_side right  {m_axis_peak_*} $peak_y-[expr {$peak_y + $branch_height}]
pins_on_side bottom {s_axis_orx_* orx_clk orx_rst_n} 0-[expr {$branch_x - 2}]
pins_on_side top    {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq
                     scan_clk test_mode scan_en test_occ_en* scan_in* scan_out*}
