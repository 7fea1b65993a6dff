# ---------------------------------------------------------------------------
# setup.tcl : block settings, libraries, corners and wire values
# ---------------------------------------------------------------------------

set block    $::env(BLOCK)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set vts      $::env(VTS)

# The layout tool's own commands, by the names that the flow uses
source $::env(PNR_HOOKS)
source flow/common/procs.tcl
source flow/common/report.tcl
source flow/$block/config.tcl
source flow/$block/revision2.tcl

# A speed grade other than the base grade changes settings in a file of its
# own, read after the level's settings
set grade base
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
if {$grade ne "base"} {
  source flow/$block/grade_$grade.tcl
}

# A level in another slot than the block's own (outline A) changes its
# settings in a file of its own, read last
set outline A
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  set outline $::env(OUTLINE)
}
if {$outline ne "A"} {
  source flow/$block/outline_[string tolower $outline].tcl
}

# ===========================================================================
# Libraries
# ===========================================================================

# The kit's cell libraries by family and release. The memories have a
# typical view only, which both corners share.
set lib_dir  $platform/lib/NLDM
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
              OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
              SEQ_%s_%s_nldm_220123.lib}
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

# A view of one corner is written in a session of that corner alone
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vts {
    foreach family $families {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $corner]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {[info exists ::env(BRANCH_DIR)]} {
    read_liberty -corner $corner $::env(BRANCH_DIR)/dpd_branch_$corner.lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BRANCH_DIR)]} {
  read_lef $::env(BRANCH_DIR)/dpd_branch.lef
}

# ===========================================================================
# Design, constraints and wires
# ===========================================================================

proc read_design {stage} {
  global results block
  if {$stage eq "synth"} {
    read_verilog $results/synth.v
    link_design $block
  } else {
    read_db $results/$stage.odb
  }

  # Behind the tree the port budgets count from each clock's mean arrival
  set ::clock_tree_built [expr {$stage ni {synth floorplan global_place place}}]
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Clock wires are priced as routed on M5, whose resistance is under
  # half the platform's clock figure
  set_wire_rc -clock -layer M5
  set_dont_use $::flow(dont_use)

  # Each input of a gate is timed on its own, as sign-off times it. Taken
  # as switching together, the inputs that share a source put the branch's
  # capture mode 130 ps below sign-off on the complex product.
  time_inputs_apart
}
