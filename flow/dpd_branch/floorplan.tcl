# ---------------------------------------------------------------------------
# floorplan.tcl : dpd_branch outline, tables and pins
# ---------------------------------------------------------------------------

# ===========================================================================
# Outline
# ===========================================================================

# Cells and tables fill 55% of the core at the start
set cell_area   [std_cell_area]
set table_area  [macro_area]
set core_height $flow(core_height)
set core_width  [snap_up [expr {($cell_area + $table_area) / $flow(utilization) / $core_height}] $site_width]
set margin      $flow(core_margin)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
# A grade in the base grade's slot keeps the base grade's die
if {[llength [outline_die]] == 4} {
  lassign [outline_die] - - die_width die_height
  set core_width  [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ===========================================================================
# Tables
# ===========================================================================

# Both tables stand in the north-west corner with their pins to the east.
# The channel between them holds the gain table's read and write
# registers. A narrow channel on the west lets the input wires climb to
# M5 and M6, which pass over the tables.
set gain_table [find_macro *u_mem_gain*]
set sens_table [find_macro *u_mem_sens*]
lassign [macro_size $gain_table] table_width table_height

set halo      $flow(macro_halo)
set table_x   [expr {$margin + $flow(west_channel)}]
set table_y   [snap_down [expr {$margin + $core_height - $halo - $table_height}] $row_height]
place_memory $gain_table $table_x $table_y east
place_memory $sens_table [expr {$table_x + $table_width + $flow(table_channel)}] $table_y east

foreach table [list $gain_table $sens_table] {
  set_macro_halo -macro_name $table -halo [list $halo $halo $halo $halo]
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

# The table write port enters on the west edge below the tables, nearest
# the top's centre in both copies, and the transmit inputs above it.
# Outputs leave on the east edge, beside the top's output ports.
set band [expr {$table_y - $halo}]
pins_on_side left  {tw_* orx_clk orx_srst} 0-$band
pins_on_side left  {tx_clk tx_srst in_* cfg_* test_mode scan_en scan_in* trap_state* therm_state* scan_out*} \
  $band-$die_height
pins_on_side right {out_valid out_data*}
