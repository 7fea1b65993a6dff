# ---------------------------------------------------------------------------
# hold_route.tcl : routes chosen nets with every other net held
# ---------------------------------------------------------------------------

# The router rips up and reroutes neighbours of the nets that it routes,
# clock wires included. In this scratch session every other net becomes a
# special net, whose wires the router only avoids, and the routed nets are
# then spliced into the layout's DEF by scripts/def_splice.py. The session
# reads the DEF, since the router crashed on the database.
source flow/common/setup.tcl
source flow/$block/spares.tcl
read_def $::env(DEF_IN)

set db_block [ord::get_db_block]

set handle [open $::env(ROUTE_NETS)]
set routed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle

# ===========================================================================
# Held nets
# ===========================================================================

set held 0
set shapes 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$db_block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "hold_route: $held nets held as $shapes special shapes, [dict size $routed] to route"

# ===========================================================================
# Route
# ===========================================================================

set_routing_layers -signal $flow(spare_route_layers)
global_route -congestion_report_file $results/hold_route_congestion.rpt
detailed_route -output_drc $results/hold_route_drc.rpt -droute_end_iter 64

set unrouted 0
dict for {name flag} $routed {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    error "hold_route: no net $name"
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "hold_route: $unrouted nets are left unrouted"
}
write_def $::env(DEF_OUT)
