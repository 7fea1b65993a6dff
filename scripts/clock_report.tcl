# ---------------------------------------------------------------------------
# clock_report.tcl : clock arrival at every sink, one mode and corner
# ---------------------------------------------------------------------------

# Writes clocks_MODE_CORNER.txt in the level's build folder, a line for
# each clock that reaches a sink:
#   pin  clock  kind  early  late
# kind is reg, port (a register on a port path), macro (a memory's clock
# pin) or block (a hardened block's clock pin, its own tree behind it).
# Times are the rising edge's early and late arrival in ps, derates in.

source flow/common/setup.tcl
read_design final
use_extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set mode   $::env(MODE)
set corner $::env(CORNERS)

# ===========================================================================
# Port registers
# ===========================================================================

# Registers reached from an input or reaching an output through logic
# alone. Clock ports and ports held by case analysis are left out.
set constant_ports {test_mode scan_en}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $constant_ports} {
    lappend inputs $port
  }
}
set port_cells [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] ne "input" || ![string match */* [get_full_name $pin]]} {
    continue
  }
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# ===========================================================================
# Sinks
# ===========================================================================

# Flops only: the lockup latches close on the falling edge
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
    continue
  }
  lappend sinks [list $pin [expr {[dict exists $port_cells $name] ? "port" : "reg"}]]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set kind [expr {[$master getName] in $macros ? "macro" : "block"}]
  if {$kind eq "block" && [dict exists $port_cells [$inst getName]]} {
    set kind block_port
  }
  set clock_pins $flow(memory_clock_pins)
  if {[info exists flow(block_clock_pins)]} {
    lappend clock_pins {*}$flow(block_clock_pins)
  }
  foreach name $clock_pins {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin ne ""} {
      lappend sinks [list $pin $kind]
    }
  }
}

set out [open $results/clocks_${mode}_$corner.txt w]
puts $out "# $block, mode $mode, corner $corner: pin clock kind early late (ps)"
foreach sink $sinks {
  lassign $sink pin kind
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> clock early late]} {
      puts $out [format "%s %s %s %.3f %.3f" [get_full_name $pin] $clock $kind $early $late]
    }
  }
}
close $out
