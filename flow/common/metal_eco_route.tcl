# ---------------------------------------------------------------------------
# metal_eco_route.tcl : nets of a metal-only change, each on its own layers
# ---------------------------------------------------------------------------

# As hold_route.tcl, every net but the routed ones becomes special wiring,
# which the router only avoids, and the routed nets are spliced back into
# the layout's DEF by scripts/def_splice.py. Each routed net may also use
# the layers that it ran on in the base (LAYERS_USED, its highest layer),
# so that a net that climbed to M5 is not forced down to M3. A new net
# keeps to the spare settings' layers.
source flow/common/setup.tcl
source flow/$block/spares.tcl
source $::env(METAL_HOOKS)
read_def $::env(DEF_IN)

set db_block [ord::get_db_block]
set tech     [ord::get_db_tech]

set handle [open $::env(ROUTE_NETS)]
set routed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle

# ===========================================================================
# Layer ranges
# ===========================================================================

proc level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "metal_eco_route: $name is no routing layer"
  }
  $layer getRoutingLevel
}

lassign [split $flow(spare_route_layers) -] low high
set used [dict create]
if {[info exists ::env(LAYERS_USED)] && $::env(LAYERS_USED) ne ""} {
  set handle [open $::env(LAYERS_USED)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set used {*}$line
    }
  }
  close $handle
}

# The range's top never passes the level's own signal layers
set ceiling [lindex [split $flow(signal_layers) -] 1]
set ranges [dict create]
set widest $high
dict for {name flag} $routed {
  set top $high
  if {[dict exists $used $name] && [level [dict get $used $name]] > [level $top]} {
    set top [dict get $used $name]
  }
  if {[level $top] > [level $ceiling]} {
    set top $ceiling
  }
  if {[level $top] > [level $widest]} {
    set widest $top
  }
  dict lappend ranges $low-$top $name
}

set handle [open $::env(RANGES_OUT) w]
puts $handle "# net  lowest  highest (routing layers given to the router)"
foreach range [lsort [dict keys $ranges]] {
  foreach name [lsort [dict get $ranges $range]] {
    puts $handle "$name [string map {- { }} $range]"
  }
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
puts "metal_eco_route: $held nets held as $shapes special shapes, [dict size $routed] to route"

# ===========================================================================
# Route
# ===========================================================================

set_routing_layers -signal $low-$widest
dict for {range names} $ranges {
  net_routing_layers $range [lmap name $names {$db_block findNet $name}]
  puts "metal_eco_route: [llength $names] nets on $range"
}
global_route -congestion_report_file $results/metal_route_congestion.rpt
detailed_route -output_drc $results/metal_route_drc.rpt -droute_end_iter 64

set unrouted 0
dict for {name flag} $routed {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco_route: no net $name"
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "metal_eco_route: $unrouted nets are left unrouted"
}
write_def $::env(DEF_OUT)
