# ---------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's SDC resolved to numbers, one corner
# ---------------------------------------------------------------------------

set handoff  $::env(HANDOFF)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set vts      $::env(VTS)
set work     $handoff/work
set results  $work/timing/${mode}_$corner
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
file mkdir $results

# ===========================================================================
# Libraries and layout
# ===========================================================================

# As in sign-off: the sequential cells from the copies without the clock
# gate condition, the memories' typical views and the branch as a cell
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
              OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt $vts {
  foreach family $families {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
  }
  read_liberty $work/lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $handoff/dpd_branch_$corner.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $work/in/dpd_branch.lef
read_def $work/in/bayamo_dpd.def

# ===========================================================================
# Constraints as sign-off reads them
# ===========================================================================

# The port budgets pick their reference registers with the SPEF read, and
# the SPEF is read again afterwards, because the helper leaves reduced
# net models behind that a later set_load does not reach.
set spef $handoff/spef/bayamo_dpd_$corner.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/bayamo_dpd/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ===========================================================================
# Slack with the reference registers
# ===========================================================================

set out [open $results/writer.tsv w]
puts $out [join [list setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]] \t]
puts $out [join [list hold  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]] \t]
close $out

# ===========================================================================
# Port delays resolved
# ===========================================================================

# Clock arrival at a pin for one clock's rising edge, early or late
proc clock_arrival {pin clock side} {
  global arrival_cache
  set key [list $pin $clock $side]
  if {![info exists arrival_cache($key)]} {
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "handoff_sdc: no arrival of $clock at $pin"
    }
    set arrival_cache([list $pin $clock min]) $early
    set arrival_cache([list $pin $clock max]) $late
  }
  return $arrival_cache($key)
}

# Arrival at the clock's own source, so the budget keeps counting from
# the tree root once the timer adds the generated clock's source latency
proc root_arrival {clock side} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if {[get_ports -quiet [get_full_name $source]] ne ""} {
    return 0.0
  }
  return [clock_arrival [get_full_name $source] $clock $side]
}

set written $results/written.sdc
write_sdc -no_timestamp -digits 3 $written

# A reference pin moves the budget by the network latency from the tree
# root to that register: later inputs, earlier outputs. -max takes the
# late arrival and -min the early one, as OpenSTA does with the pin.
set lines {}
set resolved 0
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set source [open $written]
while {[gets $source line] >= 0} {
  if {[regexp $pattern $line -> command value clock options pin rest]} {
    set side [expr {[string match *-max* $options] ? "max" : "min"}]
    if {![string match *-max* $options] && ![string match *-min* $options]} {
      error "handoff_sdc: no -min or -max in: $line"
    }
    set latency [expr {[clock_arrival $pin $clock $side] - [root_arrival $clock $side]}]
    if {$command eq "set_output_delay"} {
      set latency [expr {-$latency}]
    }
    set line "$command [format %.3f [expr {$value + $latency}]] -clock \[get_clocks \{$clock\}\] $options$rest"
    incr resolved
  }
  if {[string match *-reference_pin* $line] || [regexp {^\s*source\s} $line]} {
    error "handoff_sdc: left unresolved: $line"
  }
  lappend lines $line
}
close $source

set sdc [open $handoff/constraints/bayamo_dpd_${mode}_$corner.sdc w]
puts $sdc "# Generated by scripts/handoff_sdc.tcl from constraints/bayamo_dpd/$mode.sdc at $corner, port budgets resolved"
puts $sdc "# Times in ps. Port delays count from each clock's edge at its source, the layout's clock network included."
puts $sdc "set_operating_conditions -analysis_type on_chip_variation"
puts $sdc [join $lines \n]
close $sdc

puts "handoff_sdc: $mode $corner, $resolved port delays resolved"
