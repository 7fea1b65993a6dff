# ---------------------------------------------------------------------------
# flat_timing.tcl : bayamo_dpd timed flat across both branches
# ---------------------------------------------------------------------------

set step     $::env(STEP)
set platform $::env(PLATFORM_DIR)
set inputs   $::env(INPUTS)
set spef_dir $::env(SPEF_DIR)
set vts      $::env(VTS)
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

# ===========================================================================
# Parasitics
# ===========================================================================

# Run in openroad, one level a session. ASAP7 has one rule set, so one
# extraction a level serves SS and FF.
if {$step eq "extract"} {
  set level $::env(LEVEL)

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {$level eq "bayamo_dpd"} {
    read_lef $inputs/dpd_branch.lef
  }
  read_def $inputs/$level.def

  # The tech LEF has no via resistance. setRC.tcl sets it, as in the
  # flow, and wants the units of a library read first.
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  source $platform/setRC.tcl

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_dir/$level.spef
  exit
}

# The rest runs in sta, one mode and corner a session. LEVELS is flat for
# both netlists, or views for the top with the branch's Liberty views.
set levels  $::env(LEVELS)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set results $::env(RESULTS)

# ===========================================================================
# Libraries
# ===========================================================================

# The sequential libraries are run-time copies, whose clock gate passes
# the rising edge under case analysis
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
              OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt $vts {
  foreach family $families {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
  }
  read_liberty $::env(SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The memories have a typical view only, derated by the SDC
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ===========================================================================
# Netlists and parasitics
# ===========================================================================

if {$levels eq "flat"} {
  read_verilog $inputs/dpd_branch.v
  read_verilog $inputs/bayamo_dpd.v
  link_design bayamo_dpd
  read_spef $spef_dir/bayamo_dpd.spef
  foreach branch {u_branch_main u_branch_peak} {
    read_spef -path $branch $spef_dir/dpd_branch.spef
  }
} else {
  read_liberty $inputs/dpd_branch_$corner.lib
  read_verilog $inputs/bayamo_dpd.v
  link_design bayamo_dpd
  read_spef $spef_dir/bayamo_dpd.spef
}

# A driver with loads and no parasitics means a SPEF that missed part of
# its level. Outputs left open, such as unused full-adder carries, have
# no wire and are let through.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net  [get_nets -quiet $name]
    set self 0
  } else {
    set net  [get_nets -quiet -of_objects [get_pins $name]]
    set self 1
  }
  set loaded 0
  if {$net ni {"" NULL}} {
    set loaded [expr {[llength [get_pins -quiet -of_objects $net]] > $self}]
  }
  if {$loaded} {
    lappend missing $name
  }
}
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
  error "flat_timing: $partial drivers are partly annotated"
}
if {[llength $missing] > 0} {
  error "flat_timing: [llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

# ===========================================================================
# Constraints
# ===========================================================================

# PERIOD_SCALE shrinks every clock as it is created, to show the check
# failing on a bad input. The generated clocks follow their masters.
set period_scale $::env(PERIOD_SCALE)
if {$period_scale != 1.0} {
  rename create_clock create_clock_as_written
  proc create_clock {args} {
    set at [expr {[lsearch -exact $args -period] + 1}]
    lset args $at [expr {[lindex $args $at] * $::period_scale}]
    create_clock_as_written {*}$args
  }
}

# The port budgets count from the routed trees' mean arrival
set ::clock_tree_built 1
read_sdc constraints/bayamo_dpd/$mode.sdc
set_propagated_clock [all_clocks]

# The memory derate finds its cells by library, so a memory view that
# failed to load would leave it underated without a word
foreach macro $macros {
  if {[llength [get_lib_cells -quiet */$macro]] != 1} {
    error "flat_timing: no single Liberty cell $macro for the memory derate"
  }
}

# ===========================================================================
# Slack by path group
# ===========================================================================

# Each clock is a group. Exceptions with a max delay, recovery and removal
# and clock gating checks have groups of their own.
set out [open $results/result.tsv w]

# The periods that the constraints gave, which the summary compares with
# the speed grade's
foreach clock {tx_clk orx_clk} {
  puts $out [join [list period $clock [format %.2f [get_property [get_clocks $clock] period]]] \t]
}
foreach side {max min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    # A search frees the paths of the one before, so each is read at once
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    set worst [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    set count 0
    foreach end $failing {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    puts $out [join [list group $side $group [format %.1f $worst] \
                       [format %.1f $total] $count] \t]
  }
  puts $out [join [list total $side all [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
                     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
                     [sta::endpoint_violation_count $side]] \t]
}

# ===========================================================================
# Paths across the branch edge
# ===========================================================================

# A branch port has the same name flat (a hierarchical pin) and with the
# views (a cell pin), so both runs time the same crossing paths here.
# The clock ports carry no data and are left out.
set edge {}
foreach branch {u_branch_main u_branch_peak} {
  foreach pin [get_pins $branch/*] {
    if {[lindex [split [get_full_name $pin] /] end] ni {tx_clk orx_clk}} {
      lappend edge $pin
    }
  }
}
foreach side {max min} {
  set ends [find_timing_paths -through $edge -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    puts $out [join [list edge $side [format %.1f [get_property $end slack]] \
                       [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]]] \t]
  }
}

# ===========================================================================
# Worst paths
# ===========================================================================

# The level of a path's end, top or a branch
proc where {pin} {
  set name [get_full_name $pin]
  foreach branch {u_branch_main u_branch_peak} {
    if {[string match $branch/* $name]} {
      return $branch
    }
  }
  return top
}

# Setup at SS and hold at FF, one path an endpoint
set side [dict get {SS max FF min} $corner]
set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
            -sort_by_slack]
set ends [lrange $ends 0 9]
set rank 0
foreach end $ends {
  set start  [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set from   [where $start]
  set to     [where $finish]
  set place  [expr {$from eq $to ? $from : "$from>$to"}]
  set clock  [get_property $end endpoint_clock]
  set clock  [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
  puts $out [join [list path $side [incr rank] [format %.1f [get_property $end slack]] \
                     $clock $place \
                     [get_full_name $start] [get_full_name $finish]] \t]
}
close $out

set options {-format full_clock_expanded -digits 1}
sta::parse_report_path_options report_checks options full 0
sta::redirect_file_begin $results/paths_$side.rpt
sta::report_path_ends $ends
sta::redirect_file_end

puts "flat_timing: $levels $mode $corner done"
