# ---------------------------------------------------------------------------
# netlist.tcl : Verilog netlist of a placed or routed level
# ---------------------------------------------------------------------------

set block   $::env(BLOCK)
set results $::env(RESULTS)
set stage   place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

source flow/common/report.tcl
read_db $results/$stage.odb

# Taps, fill and decaps have no function and no timing view, so they are
# left out of both netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[is_physical $master]} {
      lappend physical [$master getName]
    }
  }
}

# Whole netlist
write_verilog -remove_cells $physical $::env(NETLIST)

# Copy without the ports named in COPY_DROPS (scan_out*). Their nets stay
# as inner wires, so the cells that drove them are kept.
if {[info exists ::env(NETLIST_COPY)]} {
  set patterns {}
  if {[info exists ::env(COPY_DROPS)]} {
    set patterns $::env(COPY_DROPS)
  }
  set dropped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr dropped
        break
      }
    }
  }
  if {[llength $patterns] > 0 && $dropped == 0} {
    error "netlist.tcl: no port matches $patterns"
  }
  write_verilog -remove_cells $physical $::env(NETLIST_COPY)
  puts "netlist.tcl: $dropped ports left out of $::env(NETLIST_COPY)"
}
