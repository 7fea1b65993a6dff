# ---------------------------------------------------------------------------
# engine_region.tcl : outline B's placement region for the adaptation engine
# ---------------------------------------------------------------------------

# A floorplan hook that outline B may list (flow/bayamo_dpd/outline_b.tcl),
# run once the scan flops are swapped in, since a swapped flop is a new
# instance. Every cell that matches flow(engine_cells) must stand in the
# west column, west of the branches' keep-out, so that the orx_clk sinks
# stay in the column (specification, section on outline B; design review
# finding B2). The region is inclusive: other cells may stand in it too.
# Both trials of release 1.5 stopped in global route, and no layout of
# record lists the hook.

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set branch   [$db_block findInst u_branch_main]
set core     [$db_block getCoreArea]
set x1       [expr {[lindex [$branch getLocation] 0] - round($flow(branch_halo) * $dbu)}]

set region [odb::dbRegion_create $db_block engine]
odb::dbBox_create $region [$core xMin] [$core yMin] $x1 [$core yMax]
set group [odb::dbGroup_create $region engine]
set members 0
foreach inst [$db_block getInsts] {
  foreach pattern $flow(engine_cells) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  error "engine_region: no cell matches $flow(engine_cells)"
}
puts [format "engine_region: %d cells held west of x = %.3f um" $members [expr {double($x1) / $dbu}]]
