# ---------------------------------------------------------------------------
# sdc_readback.tcl : one mode's constraints as the timer reads them back
# ---------------------------------------------------------------------------

# Reads a level's routed layout (RESULTS/final.def), the constraints of
# one mode from a constraints tree (CONSTRAINTS/MODULE/MODE.sdc, with GRADE
# as the environment gives it) and writes them back as the timer holds
# them (OUT). Two trees read alike give the same file.
set module   $::env(MODULE)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set vts      $::env(VTS)
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

set families {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
              OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach vt $vts {
  foreach family $families {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BRANCH_DIR)]} {
  read_liberty $::env(BRANCH_DIR)/dpd_branch_SS.lib
  read_lef $::env(BRANCH_DIR)/dpd_branch.lef
}
read_def $results/final.def

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$module/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUT)
