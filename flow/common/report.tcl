# ---------------------------------------------------------------------------
# report.tcl : counts, timing and area reports of a stage
# ---------------------------------------------------------------------------

# Taps, fill and decap count as physical cells, not as instances
proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match TAPCELL* [$master getName]]}
}

# The unit is the first level of an instance's flat name
proc unit_of {name} {
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    return "(top)"
  }
  return $unit
}

# ===========================================================================
# Instances by unit
# ===========================================================================

proc write_instance_list {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_physical [$inst getMaster]]} {
      puts $out [$inst getName]
    }
  }
  close $out
}

# Cells and area by unit. Given the list of the synthesized instances,
# the cells that placement added are counted apart.
proc report_units {file {synth_list {}}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set known [dict create]
  if {$synth_list ne ""} {
    set in [open $synth_list]
    foreach name [split [read $in] \n] {
      dict set known $name 1
    }
    close $in
  }

  set cells [dict create]
  set area  [dict create]
  set added [dict create]
  set added_masters [dict create]
  set physical 0
  set flavors [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      incr physical
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict incr flavors ${tag}VT
    }
    set unit [unit_of [$inst getName]]
    if {[$master isBlock] && $unit eq "(top)"} {
      set unit [$inst getName]
    }
    dict incr cells $unit
    if {![dict exists $area $unit]} {
      dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit]
                               + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$synth_list ne "" && ![dict exists $known [$inst getName]]} {
      dict incr added $unit
      regsub {_ASAP7_75t_.*$} [$master getName] {} kind
      dict incr added_masters $kind
    }
  }

  set out [open $file w]
  puts $out [format "%-22s %8s %10s %8s" unit cells area_um2 added]
  set total_cells 0
  set total_added 0
  set total_area 0.0
  foreach unit [lsort [dict keys $cells]] {
    set count [dict get $cells $unit]
    set new 0
    if {[dict exists $added $unit]} {
      set new [dict get $added $unit]
    }
    puts $out [format "%-22s %8d %10.1f %8d" $unit $count [dict get $area $unit] $new]
    incr total_cells $count
    incr total_added $new
    set total_area [expr {$total_area + [dict get $area $unit]}]
  }
  puts $out [format "%-22s %8d %10.1f %8d" total $total_cells $total_area $total_added]
  puts $out ""
  set logic [expr {max(1, [dict get $flavors LVT] + [dict get $flavors RVT] + [dict get $flavors SLVT])}]
  dict for {flavor count} $flavors {
    puts $out [format "%-4s cells %8d  %5.1f%%" $flavor $count [expr {100.0 * $count / $logic}]]
  }
  puts $out "physical cells (taps, fill)  $physical"
  if {$synth_list ne ""} {
    puts $out "cells added since synthesis, by kind:"
    foreach kind [lsort [dict keys $added_masters]] {
      puts $out [format "  %-16s %6d" $kind [dict get $added_masters $kind]]
    }
  }
  close $out
}

# ===========================================================================
# Timing
# ===========================================================================

proc report_stage {stage} {
  global results
  set out [open $results/${stage}_timing.rpt w]
  puts $out [format "%-10s %-6s %10s %12s %8s" clock corner wns_ps tns_ps failing]
  foreach corner {SS FF} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set paths [find_timing_paths -path_group $name -path_delay max -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      set worst [expr {[[lindex $paths 0] slack] * 1e12}]
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $out [format "%-10s %-6s %10.1f %12.1f %8d" $name $corner $worst $total $failing]
    }
  }
  close $out

  report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/${stage}_paths_ss.rpt
  report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 \
    > $results/${stage}_hold_ff.rpt
  report_design_area > $results/${stage}_area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $results/${stage}_electrical.rpt
}
