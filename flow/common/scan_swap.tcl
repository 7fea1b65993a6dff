# ---------------------------------------------------------------------------
# scan_swap.tcl : functional flops replaced by their scan twins
# ---------------------------------------------------------------------------

# DFFHQNx1-3 become SDFHx1-3 of the same threshold. Flops with an
# asynchronous reset have no twin and keep their cell, and so do the
# registers of the clock controllers, which are never scanned.
#
# SE and SI both join scan_en until the chains are stitched. Every mode but
# shift holds scan_en at 0, so the flops behave as the plain ones did and
# scan_en gets its buffer tree from the first repair.

set db_block  [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [[$db_block findBTerm scan_en] getNet]

set swapped   0
set kept      0
set excluded  {}

foreach inst [$db_block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }

  set skip 0
  foreach pattern $flow(scan_exclude) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    lappend excluded $name
    continue
  }

  # The twin has D, CLK and QN in common, plus SE and SI
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $db_block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_net
  [$scan findITerm SI] connect $scan_net
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

source flow/common/scan_gates.tcl

set report [open $results/scan_swap.rpt w]
puts $report "swapped to scan flops   $swapped"
puts $report "left as plain flops     $kept"
puts $report "clock gates on scan_en  $gates_joined"
foreach name [lsort $excluded] {
  puts $report "  $name"
}
close $report
puts "scan_swap: $swapped flops swapped, $kept left plain"
