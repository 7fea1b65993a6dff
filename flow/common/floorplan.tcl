# ---------------------------------------------------------------------------
# floorplan.tcl : floorplan stage, from the netlist to a gridded core
# ---------------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/pdn.tcl
read_design synth

# ===========================================================================
# Synthesized cells
# ===========================================================================

write_instance_list $results/synth_insts.txt
report_units $results/synth_units.rpt
set out [open $results/synth_area.txt w]
puts $out [format "cells  %.3f" [std_cell_area]]
puts $out [format "macros %.3f" [macro_area]]
close $out

# ===========================================================================
# Outline, macros, rows, pins and grid
# ===========================================================================

# A level in another slot names its own floorplan script
if {[info exists flow(floorplan_script)]} {
  source $flow(floorplan_script)
} else {
  source flow/$block/floorplan.tcl
}
source flow/$block/pdn.tcl
source flow/common/scan_swap.tcl

# Swapped flops are new instances, so their supply pins join the grid here
global_connect
stage_hooks floorplan_end

set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
place_pins -hor_layers $flow(pin_layers_h) -ver_layers $flow(pin_layers_v) -min_distance $flow(pin_spacing) \
  -min_distance_in_tracks
if {[info exists flow(outline_pins)]} {
  place_pins_as_listed
}

# ===========================================================================
# Results
# ===========================================================================

report_units $results/floorplan_units.rpt $results/synth_insts.txt
report_design_area > $results/floorplan_area.rpt
write_db  $results/floorplan.odb
write_def $results/floorplan.def
