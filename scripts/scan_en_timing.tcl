# ---------------------------------------------------------------------------
# scan_en_timing.tcl : scan_en timed as a signal, one session
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set inputs   $::env(INPUTS)
set spef_dir $::env(SPEF_DIR)
set vts      $::env(VTS)
set level    $::env(LEVEL)
set side     $::env(SIDE)
set corner   $::env(CORNER)
set results  $::env(RESULTS)
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

# ===========================================================================
# Libraries
# ===========================================================================

# The sequential libraries are the run-time copies of the flat timing,
# whose clock gate passes the rising edge under case analysis
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
              OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt $vts {
  foreach family $families {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
  }
  read_liberty $::env(SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ===========================================================================
# Netlists and parasitics
# ===========================================================================

switch $level {
  dpd_branch {
    read_verilog $inputs/dpd_branch.v
    link_design dpd_branch
    read_spef $spef_dir/dpd_branch.spef
  }
  bayamo_dpd {
    read_liberty $inputs/dpd_branch_$corner.lib
    read_verilog $inputs/bayamo_dpd.v
    link_design bayamo_dpd
    read_spef $spef_dir/bayamo_dpd.spef
  }
  flat {
    read_verilog $inputs/dpd_branch.v
    read_verilog $inputs/bayamo_dpd.v
    link_design bayamo_dpd
    read_spef $spef_dir/bayamo_dpd.spef
    foreach branch {u_branch_main u_branch_peak} {
      read_spef -path $branch $spef_dir/dpd_branch.spef
    }
  }
  default {
    error "scan_en_timing: unknown level $level"
  }
}

# A driver with loads and no parasitics means a SPEF that missed part of
# its level. Open outputs have no wire and are let through. Placement
# estimates leave out the tie cells' constant nets, which are let through
# too when the SPEF is one (SCAN_EN_ESTIMATED).
set estimated [info exists ::env(SCAN_EN_ESTIMATED)]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set ties 0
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
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $self} {
    if {$estimated && $self
        && [string match TIE* [get_name [get_lib_cells -of_objects [get_cells -of_objects [get_pins $name]]]]]} {
      incr ties
      continue
    }
    incr missing
  }
}
if {$ties > 0} {
  puts "scan_en_timing: $ties tie cells' nets without estimates, let through"
}
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
  error "scan_en_timing: $partial drivers are partly annotated"
}
if {$missing > 0} {
  error "scan_en_timing: $missing loaded drivers have no parasitics"
}

# The proposed tree ECO, only for the top's netlist
if {[info exists ::env(SCAN_EN_ECO)] && $level ne "dpd_branch"} {
  source scripts/scan_en_eco.tcl
}

# ===========================================================================
# Mode constraints
# ===========================================================================

set block [expr {$level eq "dpd_branch" ? "dpd_branch" : "bayamo_dpd"}]
set ::clock_tree_built 1
read_sdc constraints/$block/$side.sdc
set_propagated_clock [all_clocks]

set scan_en_views [expr {$level eq "bayamo_dpd"}]
if {[info exists ::env(SCAN_EN_GAP)]} {
  set scan_en_gap $::env(SCAN_EN_GAP)
}

# ===========================================================================
# Endpoints
# ===========================================================================

# SE pins of the scan flops that a clock reaches
proc se_pins {clock} {
  set flops [all_registers -clock [get_clocks $clock] -edge_triggered -cells]
  return [get_pins -quiet -of_objects $flops -filter "name == SE"]
}

# Test pins of the RTL's clock gates (the instances u_cg_*) that a clock
# reaches; the controllers' own gates hold their test pins tied off
proc gate_se_pins {clock} {
  set pins {}
  foreach cell [get_cells -hierarchical -quiet *u_cg_*] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    set clocks [lmap reached [get_property [get_pins $name/CLK] clocks] {get_name $reached}]
    if {$clock in $clocks} {
      lappend pins [get_pins $name/SE]
    }
  }
  return $pins
}

# The spare flip-flops of the levels' spare lists are tied off and on no
# tree. Every one listed must be found, and no other SE pin is left out.
proc spare_flops {list prefix} {
  set names {}
  set handle [open $list]
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [llength $line] < 7} {
      continue
    }
    if {[lindex $line 1] eq "DFF"} {
      lappend names $prefix[lindex $line 0]
    }
  }
  close $handle
  return $names
}

switch $level {
  dpd_branch { set spares [spare_flops $inputs/dpd_branch_spares.txt ""] }
  bayamo_dpd { set spares [spare_flops $inputs/bayamo_dpd_spares.txt ""] }
  flat {
    set spares [spare_flops $inputs/bayamo_dpd_spares.txt ""]
    foreach branch {u_branch_main u_branch_peak} {
      lappend spares {*}[spare_flops $inputs/dpd_branch_spares.txt $branch/]
    }
  }
}
set spare_se {}
foreach name $spares {
  set pin [get_pins -quiet $name/SE]
  if {$pin eq ""} {
    error "scan_en_timing: listed spare $name has no SE pin in $level"
  }
  lappend spare_se [get_full_name $pin]
}

# The clock gates' test pins are checked apart, by their clocks
set scan_flops [get_cells -quiet -of_objects [get_pins -hierarchical -quiet */SI]]
set all_se {}
foreach pin [get_pins -quiet -of_objects $scan_flops -filter "name == SE"] {
  if {[get_full_name $pin] ni $spare_se} {
    lappend all_se $pin
  }
}
if {[llength $all_se] == 0} {
  error "scan_en_timing: no SE pin in $level"
}

# Trees by pass: the clock that each tree carries in the pass
if {$block eq "dpd_branch"} {
  set trees [dict create shift {scan_clk} tx {tx_clk} orx {orx_clk}]
} elseif {$side eq "shift"} {
  set trees [dict create shift {scan_clk_tx scan_clk_orx scan_clk_hclk}]
} else {
  set trees [dict create tx {tx_clk_occ} orx {orx_clk_occ} hclk {scan_clk_hclk}]
}
set passes [expr {$side eq "shift" ? {shift} : {tx orx hclk}}]
if {$block eq "dpd_branch" && $side eq "capture"} {
  set passes {tx orx}
}

set out [open $results/result.tsv w]

# ===========================================================================
# Reporting
# ===========================================================================

# Worst slack, failing and timed endpoints of one check. Every endpoint
# must be timed, or the item fails.
proc check {pass transition kind group pins} {
  global out level corner results
  set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
  set from [expr {$transition eq "rise" ? "-rise_from" : "-fall_from"}]
  set ends [find_timing_paths $from [get_ports scan_en] -to $pins -path_delay $path_delay \
              -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set worst_end ""
  set failing {}
  set timed {}
  foreach end $ends {
    set slack [get_property $end slack]
    set pin [get_full_name [get_property $end endpoint]]
    lappend timed $pin
    if {$slack < 0} {
      lappend failing $pin
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $pin
      set worst_pin [get_property $end endpoint]
    }
  }
  set timed [llength [lsort -unique $timed]]
  set failing [llength [lsort -unique $failing]]
  puts $out [join [list check $pass $transition $kind $group [llength $pins] $timed $failing \
                     [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $worst_end] \t]
  if {$worst ne ""} {
    report_checks $from [get_ports scan_en] -to $worst_pin -path_delay $path_delay \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/path_${pass}_${transition}_$kind.txt
  }
}

# Input delays and branch data checks of the pass before
proc clear_pass {} {
  foreach clock [all_clocks] {
    catch {unset_input_delay -clock $clock [get_ports scan_en]}
  }
  foreach branch {u_branch_main u_branch_peak} {
    foreach clock_pin {tx_clk orx_clk} {
      if {[get_pins -quiet $branch/$clock_pin] ne "" && [get_lib_cells -quiet */dpd_branch] ne ""} {
        catch {unset_data_check -rise_from [get_pins $branch/$clock_pin] -to [get_pins $branch/scan_en] -setup}
        catch {unset_data_check -rise_from [get_pins $branch/$clock_pin] -to [get_pins $branch/scan_en] -hold}
      }
    }
  }
}

# Arrivals at a pin for one clock edge, as min and max of the rise and fall
proc arrivals {pin clock edge} {
  sta::redirect_string_begin
  report_arrival [get_pins $pin]
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_min rise_max fall_min fall_max]} {
      if {$name eq $clock && $mark eq $edge} {
        set found [dict create rise_min $rise_min rise_max $rise_max fall_min $fall_min fall_max $fall_max]
      }
    }
  }
  if {$found eq ""} {
    error "scan_en_timing: no arrival of $clock $edge at $pin"
  }
  dict for {key value} $found {
    if {$value eq "---"} {
      dict unset found $key
    }
  }
  return $found
}

proc slack_of {ends} {
  if {[llength $ends] != 1} {
    error "scan_en_timing: [llength $ends] paths where one was expected"
  }
  return [get_property [lindex $ends 0] slack]
}

# ===========================================================================
# Synchronizers
# ===========================================================================

# Port time of scan_en's change, counted from the edge of the controller's
# port clock: the edge takes it for certain once sync_late has passed, and
# can take it once sync_early has passed
set sync_early [dict create]
set sync_late  [dict create]
set controllers [list tx [list u_occ_tx tx_clk $grade_tx_period] orx [list u_occ_orx orx_clk $grade_orx_period]]
set figures  [dict create]
if {$block eq "bayamo_dpd" && $side eq "capture"} {
  foreach {name spec} $controllers {
    lassign $spec instance clock period
    clear_pass
    set scan_en_pass sync_$name
    source constraints/scan_en/bayamo_dpd.sdc
    set first [get_pins "$instance.u_sync_mode.stage1\[1\]\$_DFF_P_/D"]
    foreach transition {rise fall} {
      set from [expr {$transition eq "rise" ? "-rise_from" : "-fall_from"}]
      set setup [slack_of [find_timing_paths $from [get_ports scan_en] -to $first -path_delay max]]
      set hold  [slack_of [find_timing_paths $from [get_ports scan_en] -to $first -path_delay min]]
      dict set figures $name late_$transition  [expr {$period - $setup}]
      dict set figures $name early_$transition $hold
      foreach path_delay {max min} {
        report_checks $from [get_ports scan_en] -to $first -path_delay $path_delay -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1 >> $results/path_sync_$name.txt
      }
    }
    # The capture passes need the fall's earliest take and its latest
    dict set sync_early $name [dict get $figures $name early_fall]
    dict set sync_late  $name [dict get $figures $name late_fall]
  }
}

# ===========================================================================
# SE pins
# ===========================================================================

set covered {}
foreach scan_en_pass $passes {
  clear_pass
  source constraints/scan_en/$block.sdc
  set pins {}
  foreach clock [dict get $trees $scan_en_pass] {
    set tree_pins [se_pins $clock]
    lappend covered {*}[lmap pin $tree_pins {get_full_name $pin}]
    switch $scan_en_pass {
      shift   { set setup_on rise ; set hold_on fall }
      default { set setup_on fall ; set hold_on rise }
    }
    check $scan_en_pass $setup_on setup $clock $tree_pins
    check $scan_en_pass $hold_on hold $clock $tree_pins
    set gate_pins [gate_se_pins $clock]
    if {[llength $gate_pins] > 0} {
      check $scan_en_pass $setup_on setup ${clock}_gates $gate_pins
      check $scan_en_pass $hold_on hold ${clock}_gates $gate_pins
    }
  }
  if {$scan_en_views && $scan_en_pass in {shift tx orx}} {
    set boundary [get_pins {u_branch_main/scan_en u_branch_peak/scan_en}]
    switch $scan_en_pass {
      shift   { set setup_on rise ; set hold_on fall }
      default { set setup_on fall ; set hold_on rise }
    }
    check $scan_en_pass $setup_on setup branch_pins $boundary
    check $scan_en_pass $hold_on hold branch_pins $boundary
  }
}

# Every SE pin of the level belongs to some tree of the side
set uncovered [expr {[llength $all_se] - [llength [lsort -unique $covered]]}]
puts $out [join [list coverage $side [llength $all_se] $uncovered] \t]

# ===========================================================================
# Controller muxes
# ===========================================================================

# The select path from the second stage to the mux is held by case
# analysis in capture, so it is freed last, once the SE checks are done
if {$block eq "bayamo_dpd" && $side eq "capture"} {
  clear_pass
  set gap [expr {[info exists scan_en_gap] ? $scan_en_gap : 3 * $grade_orx_period}]
  foreach {name spec} $controllers {
    lassign $spec instance clock period
    set mux $instance.u_mux.u_mux
    set scan_clk_in [arrivals $mux/A1 scan_clk ^]
    set scan_clk_out [arrivals $mux/A1 scan_clk v]
    set gated [arrivals $mux/B1 $clock v]
    dict set figures $name scan_clk_rise_min [dict get $scan_clk_in rise_min]
    dict set figures $name scan_clk_fall_max [expr {[dict get $scan_clk_out fall_max] - 5000.0}]
    dict set figures $name gated_fall_max [dict get $gated fall_max]
  }
  foreach {name spec} $controllers {
    lassign $spec instance clock period
    unset_case_analysis [get_pins "$instance.u_sync_mode.stage2\[1\]\$_DFF_P_/QN"]
  }
  foreach {name spec} $controllers {
    lassign $spec instance clock period
    set mux $instance.u_mux.u_mux
    set select_min 1e9
    set select_max -1e9
    foreach pin {A2 B2} {
      dict for {key value} [arrivals $mux/$pin $clock ^] {
        set select_min [expr {min($select_min, $value)}]
        set select_max [expr {max($select_max, $value)}]
      }
    }
    dict set figures $name select_min $select_min
    dict set figures $name select_max $select_max
    set f [dict get $figures $name]
    set items [list \
      rise setup [expr {$gap + [dict get $f scan_clk_rise_min] - [dict get $f late_rise] - 2 * $period - $select_max}] \
      fall hold  [expr {[dict get $f early_fall] + $period + $select_min - [dict get $f scan_clk_fall_max]}] \
      rise hold  [expr {$period + [dict get $f early_rise] + $select_min - [dict get $f late_fall] - [dict get $f gated_fall_max]}]]
    foreach {transition kind slack} $items {
      puts $out [join [list mux $name $transition $kind [format %.1f $slack]] \t]
    }
    dict for {key value} [dict get $figures $name] {
      puts $out [join [list sync $name $key [format %.1f $value]] \t]
    }
  }
}

# The periods that the constraints gave and the gap after a scan_en change,
# which the summary compares with the speed grade's
puts $out [join [list periods [format %.2f $grade_tx_period] [format %.2f $grade_orx_period] \
                   [format %.2f $scan_en_gap]] \t]

puts $out "end"
close $out
