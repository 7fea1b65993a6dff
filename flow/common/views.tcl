# ---------------------------------------------------------------------------
# views.tcl : LEF and timing view of a routed block, one corner
# ---------------------------------------------------------------------------

# One session writes one corner: with several loaded, the fast view would
# get the slow clock-to-output and hide hold misses at the top.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: one corner a session, not '$view_corner'"
}

# The views are written without the constraints' driving cells, which
# the model would otherwise count into every arc once more at the top.
proc set_driving_cell {args} {}

source flow/common/setup.tcl
read_design final

# Sign-off's extraction, written by views_spef.tcl. The layout tool's own
# gives the branch 10.5% more capacitance, which put the view's input
# arcs up to 8 ps off flat timing.
read_spef $results/views.spef

# The branch's views carry the branch's own derate, so the top's must
# not be applied to them a second time
if {[llength [get_lib_cells -quiet */dpd_branch]] > 0} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay [get_lib_cells */dpd_branch]
  }
}

set view $results/${block}_$view_corner.lib
write_timing_model -corner $view_corner -library_name ${block}_$view_corner $view
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$block.lef
}

# ===========================================================================
# Derates of the delay arcs
# ===========================================================================

# The writer derates the check arcs but leaves every clock-to-output and
# combinational arc at its nominal delay. Each output's arcs are scaled
# afterwards by the derated over the nominal arrival of its worst path,
# as this session times it.
proc arrival {port side kind} {
  set from [expr {$kind eq "edge" ? [all_registers -clock_pins] : [all_inputs]}]
  set paths [find_timing_paths -from $from -to $port -path_delay $side -group_path_count 1 -unconstrained]
  if {[llength $paths] == 0} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  set begin [expr {$kind eq "through" ? [get_property [lindex $points 0] arrival] : 0.0}]
  return [expr {[get_property [lindex $points end] arrival] - $begin}]
}

# Reconvergence credit is off while the arrivals are measured. The output
# budgets count from a reference register's clock pin, so the credit
# differs by launch flop and exists only in the derated pass: the worst
# slack of hrdata[2] to hrdata[11] then came from another flop in each
# pass, and their factors read 1.043 for 1.05.
set sta_crpr_enabled 0

set measured {}
foreach pass {derated nominal} {
  if {$pass eq "nominal"} {
    foreach side {-early -late} {
      set_timing_derate $side 1.0 -cell_delay
      set_timing_derate $side 1.0 -net_delay
      foreach macro $macros {
        set_timing_derate $side 1.0 -cell_delay [get_lib_cells */$macro]
      }
    }
  }
  foreach port [all_outputs] {
    foreach kind {edge through} {
      foreach side {max min} {
        dict set measured [get_full_name $port] $kind $side $pass [arrival $port $side $kind]
      }
    }
  }
}

set factors [open $results/${block}_$view_corner.derates w]
dict for {port kinds} $measured {
  dict for {kind sides} $kinds {
    set words [list $port $kind]
    foreach side {max min} {
      set derated   [dict get $sides $side derated]
      set nominal [dict get $sides $side nominal]
      if {$derated eq "" || $nominal eq "" || $nominal <= 0} {
        set words {}
        break
      }
      lappend words [format %.5f [expr {$derated / $nominal}]]
    }
    if {[llength $words] == 4} {
      puts $factors [join $words \t]
    }
  }
}
close $factors

# Guards over what flat timing still found after the derates, on the
# layouts of runs F6 and TF5 and of run TE1: the branch's early arcs up to
# 1.2% short, because the view sees the top's net on each output as a load
# at its pin, and the top's arcs up to 0.6% (early) and 0.2% (late) short
# and its setup checks up to 1.7 ps. The guards are, in order, a share and
# ps on the late delay arcs, a share off the early ones, and ps on the
# setup and hold tables.
# On release 1.4's layouts the hand-off check found the branch's setup
# checks up to 0.19 ps short at SS and TT, the top's up to 0.30 ps at SS,
# and the top's early clock-to-output arcs up to 0.09% (0.14 ps) short at
# FF, so the check guards rose by 0.5 ps and the top's early share by 0.2
# points.
# A speed grade or outline whose layouts leave other residuals sets its
# own guards (flow(view_guard), in its settings); a fifth word, where
# given, is ps off the early delay arcs.
set guard [dict get {dpd_branch {0.0 0.0 0.015 1.5} bayamo_dpd {0.003 0.0 0.009 3.5}} $block]
if {[info exists flow(view_guard)]} {
  set guard $flow(view_guard)
}
set early_ps {}
if {[llength $guard] == 5} {
  set early_ps [list --early-guard-ps [lindex $guard 4]]
}
exec python3 scripts/view_derate.py --factors $results/${block}_$view_corner.derates \
  --late-guard [lindex $guard 0] --late-guard-ps [lindex $guard 1] --early-guard [lindex $guard 2] \
  --check-guard [lindex $guard 3] {*}$early_ps $view
