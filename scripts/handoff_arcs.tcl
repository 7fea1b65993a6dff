# ---------------------------------------------------------------------------
# handoff_arcs.tcl : boundary slack of one level, flat or by its view
# ---------------------------------------------------------------------------

set handoff  $::env(HANDOFF)
set block    $::env(BLOCK)
set corner   $::env(CORNER)
set levels   $::env(LEVELS)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set vts      $::env(VTS)
set work     $handoff/work
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
set branches {u_branch_main u_branch_peak}
file mkdir $results

# The fault target hands in a changed view
set views $handoff
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}

# The views were written in functional mode, so they are compared there
set sdc_file $handoff/constraints/bayamo_dpd_func_$corner.sdc
set sdc_lines [split [read [set file [open $sdc_file]]] \n]
close $file

# ===========================================================================
# Libraries
# ===========================================================================

proc read_cell_libraries {} {
  global vts platform work corner macros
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
}

# The linker makes a black box of a cell that no library holds, without
# an error, so a threshold flavour left out of VTS would cut the paths
# through its cells. Only the physical cells may stay unlinked.
proc check_linked {} {
  set references [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
      dict incr references [get_property $cell ref_name]
    }
  }
  set unlinked {}
  dict for {reference count} $references {
    if {[get_lib_cells -quiet */$reference] eq ""
        && ![regexp {^(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(L|R|SL)$} $reference]} {
      dict set unlinked $reference $count
    }
  }
  if {[dict size $unlinked] > 0} {
    error "handoff_arcs: [dict size $unlinked] masters of no library read, first [lrange $unlinked 0 7]"
  }
}

proc read_flat {} {
  global handoff corner branches
  read_cell_libraries
  read_verilog $handoff/dpd_branch.v
  read_verilog $handoff/bayamo_dpd.v
  link_design bayamo_dpd
  check_linked
  read_spef $handoff/spef/bayamo_dpd_$corner.spef
  foreach branch $branches {
    read_spef -path $branch $handoff/spef/dpd_branch_$corner.spef
  }
}

# A loaded view whose cell is missing would leave the session timing
# nothing at the boundary without a word
proc check_view {cell} {
  if {[llength [get_lib_cells -quiet */$cell]] != 1} {
    error "handoff_arcs: no single Liberty cell $cell"
  }
}

proc slack_text {value} {
  if {abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {$block eq "bayamo_dpd"} {

# ===========================================================================
# Top: ports and their clocks
# ===========================================================================

# Each budgeted port is measured against the port clock behind the clock
# of its budget: tx_clk_occ leads back to tx_clk
set port_clock {}
set master {}
foreach line $sdc_lines {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
    dict set port_clock $port $clock
  }
}
foreach line $sdc_lines {
  if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
    dict set master $clock [dict get $port_clock $port]
  }
}
dict for {port clock} $port_clock {
  dict set master $clock $clock
}
set budgeted {}
foreach line $sdc_lines {
  if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $line \
         -> direction clock port]} {
    dict set budgeted $port [list $direction [dict get $master $clock]]
  }
}

# The view's combinational arcs, input to output, as pairs of ports
set view_file $views/bayamo_dpd_$corner.lib
set through {}
set source [open $view_file]
while {[gets $source line] >= 0} {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> output]} {
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> input]} {
  } elseif {[string match "*timing_type : combinational;*" $line] && [list $input $output] ni $through} {
    lappend through [list $input $output]
  }
}
close $source

# ===========================================================================
# Top: design
# ===========================================================================

if {$levels eq "flat"} {
  read_flat
  set kept {^(?!set_input_delay|set_output_delay)}
} else {
  # The view as a cell in a shell with the top's ports. Only the port
  # clocks, drivers, loads and constants apply to it, and no derate: the
  # view carries the block's own. Its clocks stay propagated: with ideal
  # clocks the timer takes the view's clock tree path off every check,
  # as if a tree outside were balanced to it.
  foreach vt $vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  read_liberty $view_file
  check_view bayamo_dpd

  set ports {}
  set declarations {}
  set source [open $handoff/bayamo_dpd.v]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[[0-9:]+\])?\s*(\S+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_$]*\s+\S+\s*\()} $line] && [llength $ports] > 0} {
      break
    }
  }
  close $source
  set shell [open $results/model_shell.v w]
  puts $shell "module bayamo_model ([join $ports {, }]);"
  puts $shell [join $declarations \n]
  puts $shell "  bayamo_dpd u_model ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
  puts $shell "endmodule"
  close $shell
  read_verilog $results/model_shell.v
  link_design bayamo_model
  set port_clocks [join [dict values $port_clock] |]
  set kept "^(set_operating_conditions|create_clock|set_driving_cell|set_load|set_case_analysis \\S+ \\\[get_ports|set_clock_uncertainty \\S+ \\S+ ($port_clocks)\$|set_propagated_clock \\\[get_clocks \\{($port_clocks)\\})"
}

set constraints [open $results/constraints.sdc w]
foreach line $sdc_lines {
  if {[regexp $kept $line]} {
    puts $constraints $line
  }
}
close $constraints
read_sdc $results/constraints.sdc

# ===========================================================================
# Top: port slack at zero budgets
# ===========================================================================

# Every budgeted port gets a delay of 0 against its port clock, and each
# combinational arc is read as the slack of its own path
dict for {port entry} $budgeted {
  lassign $entry direction clock
  foreach side {-max -min} {
    set_${direction}_delay 0 -clock [get_clocks $clock] $side [get_ports $port]
  }
}

set out [open $results/ports.tsv w]
foreach pair $through {
  lassign $pair input output
  set slack {}
  foreach side {max min} {
    set path [find_timing_paths -from [get_ports $input] -to [get_ports $output] -path_delay $side -group_path_count 1]
    lappend slack [slack_text [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e30}]]
  }
  puts $out [join [list $input>$output through [lindex [dict get $budgeted $output] 1] {*}$slack] \t]
}

# Paths from input to output are then cut, so that an input's slack is
# that of its setup and hold arcs and an output's that of its
# clock-to-output arcs
set_false_path -from [all_inputs] -to [all_outputs]
# An input that drives nothing (htrans[0]) reads a slack of 0 flat
dict for {port entry} $budgeted {
  lassign $entry direction clock
  set pin [get_ports $port]
  set slack [list [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet $port]]] == 0} {
    set slack {none none}
  }
  puts $out [join [list $port $direction $clock {*}$slack] \t]
}
close $out
puts "handoff_arcs: $block $levels $corner, [dict size $budgeted] ports, [llength $through] combinational arcs"

} else {

# ===========================================================================
# Branch: design
# ===========================================================================

# The branch is timed where it stands, inside the top, with the top's
# resolved constraints, nets and clock trees. Flat, both netlists are
# read; by its view, the top's netlist sees each branch as a cell.
if {$levels eq "flat"} {
  read_flat
} else {
  read_cell_libraries
  read_liberty $views/dpd_branch_$corner.lib
  check_view dpd_branch
  read_verilog $handoff/bayamo_dpd.v
  link_design bayamo_dpd
  check_linked
  read_spef $handoff/spef/bayamo_dpd_$corner.spef
}
read_sdc $sdc_file

# The top's own derate is lifted from the view, which must carry the
# branch's: otherwise this would compare the top's derate, not the view
if {$levels eq "model"} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay [get_lib_cells */dpd_branch]
  }
}

# ===========================================================================
# Branch: slack at every data pin
# ===========================================================================

# The worst path through each pin, flat through the branch's port and by
# the view through the cell's pin. The slack property of the loads read
# 16 ps off the worst path at one branch input, so each is read from a
# path.
proc worst {pin side} {
  set value 1e30
  foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
    set value [expr {min($value, [get_property $path slack])}]
  }
  return $value
}

set out [open $results/ports.tsv w]
set count 0
foreach branch $branches {
  foreach pin [get_pins $branch/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {tx_clk orx_clk}} {
      continue
    }
    puts $out [join [list $branch/$name [get_property $pin direction] - \
                       [slack_text [worst $pin max]] [slack_text [worst $pin min]]] \t]
    incr count
  }
}
close $out
puts "handoff_arcs: $block $levels $corner, $count pins"
}
