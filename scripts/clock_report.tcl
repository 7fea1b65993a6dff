# ---------------------------------------------------------------------------
# clock_report.tcl : clock arrival at every sink, one mode and corner
# ---------------------------------------------------------------------------

# Writes clocks_MODE_CORNER.txt in the level's build folder, a line for
# each clock that reaches a sink:
#   pin  clock  kind  early  late
# kind is reg, port (a register on a port path), macro (a memory's clock
# pin) or block (a hardened block's clock pin, its own tree behind it).
# Times are the rising edge's early and late arrival in ps, derates in.
# Each clock gate adds a line for its clock pin (gate_in) and its output
# (gate_out), the pin followed by the number of cells between the gate and
# its clock's root (a port or a clock mux).

source flow/common/setup.tcl

# The clock-tree trial reads the tree's database (STAGE=cts) with wires
# estimated from placement, and writes to a folder of its own (CLOCKS_OUT)
set stage final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set clocks_out $results
if {[info exists ::env(CLOCKS_OUT)]} {
  set clocks_out $::env(CLOCKS_OUT)
}
read_design $stage
if {$stage eq "final"} {
  use_extraction_rules $platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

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

# ===========================================================================
# Clock gates
# ===========================================================================

# Cells between a gate's clock pin and its root, counted back through the
# buffers and inverters of the tree
proc gate_stage {iterm} {
  set stage 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    incr stage
    set net [[$driver findITerm A] getNet]
  }
  return $stage
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $flow(clock_gate_names) [$inst getName]]} {
    set stage [gate_stage [$inst findITerm CLK]]
    lappend gates [list [get_pins [$inst getName]/CLK] gate_in $stage]
    lappend gates [list [get_pins [$inst getName]/GCLK] gate_out $stage]
  }
}

set out [open $clocks_out/clocks_${mode}_$corner.txt w]
puts $out "# $block, mode $mode, corner $corner: pin clock kind early late (ps), and a gate's stage"
foreach sink [concat $sinks $gates] {
  lassign $sink pin kind stage
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> clock early late]} {
      puts $out [string trim [format "%s %s %s %.3f %.3f %s" [get_full_name $pin] $clock $kind $early $late $stage]]
    }
  }
}
close $out
