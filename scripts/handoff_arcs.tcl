# ---------------------------------------------------------------------------
# handoff_arcs.tcl : port slack of the top, flat or by its model
# ---------------------------------------------------------------------------

set handoff  $::env(HANDOFF)
set corner   $::env(CORNER)
set levels   $::env(LEVELS)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set vts      $::env(VTS)
set work     $handoff/work
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
file mkdir $results

# The model was written in functional mode, so the ports are compared there
set sdc_lines [split [read [set file [open $handoff/constraints/bayamo_dpd_func_$corner.sdc]]] \n]
close $file

# ===========================================================================
# Ports and their clocks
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

# ===========================================================================
# Design
# ===========================================================================

if {$levels eq "flat"} {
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
  read_verilog $handoff/dpd_branch.v
  read_verilog $handoff/bayamo_dpd.v
  link_design bayamo_dpd
  read_spef $handoff/spef/bayamo_dpd_$corner.spef
  foreach branch {u_branch_main u_branch_peak} {
    read_spef -path $branch $handoff/spef/dpd_branch_$corner.spef
  }
  set kept {^(?!set_input_delay|set_output_delay)}
} else {
  # The model as a cell in a shell with the top's ports. Only the port
  # clocks, drivers, loads and constants apply to it. Its clocks stay
  # propagated: with ideal clocks the timer takes the model's clock tree
  # path off every check, as if a tree outside were balanced to it.
  foreach vt $vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  read_liberty $handoff/bayamo_dpd_$corner.lib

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

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ===========================================================================
# Port slack at zero budgets
# ===========================================================================

# Every budgeted port gets a delay of 0 against its port clock. Paths from
# input to output are cut, so that an input's slack is that of its setup
# and hold arcs and an output's that of its clock-to-output arcs.
dict for {port entry} $budgeted {
  lassign $entry direction clock
  foreach side {-max -min} {
    set_${direction}_delay 0 -clock [get_clocks $clock] $side [get_ports $port]
  }
}
set_false_path -from [all_inputs] -to [all_outputs]

set out [open $results/ports.tsv w]
dict for {port entry} $budgeted {
  lassign $entry direction clock
  set pin [get_ports $port]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  puts $out [join [list $port $direction $clock [format %.2f $setup] [format %.2f $hold]] \t]
}
close $out

puts "handoff_arcs: $levels $corner, [dict size $budgeted] ports"
