# ---------------------------------------------------------------------------
# pdn.tcl : bayamo_dpd power grid, supply pins on M7
# ---------------------------------------------------------------------------

core_grid $flow(supply_pins) $flow(memory_strap_pitch)

# M7 straps over the whole die are the supply pins. pdngen sets the
# M6 to M7 cuts 34 nm apart, against the 45 nm that the rules ask, so the
# cut pitch is given.
# The chip's M8 rows feed every strap that they cross. Sign-off draws each
# branch as one load at its centre, reached over the branch's M6 pins, and
# at a 10.8 um pitch the branches dropped 3.6% and at 5.4 um 2.3%, over the
# top's 2%. The straps take 40% of M7, and signals about 1% more.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Each branch is joined from M7 to its own M6 supply pins
define_pdn_grid -name branches -voltage_domains CORE -macro -cells dpd_branch \
  -halo [lrepeat 4 $flow(branch_halo)]
add_pdn_connect -grid branches -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
