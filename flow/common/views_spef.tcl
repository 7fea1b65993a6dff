# ---------------------------------------------------------------------------
# views_spef.tcl : sign-off's extraction of a routed block, for its views
# ---------------------------------------------------------------------------

# Runs in openroad on the final DEF, as sign-off extracts: the platform's
# rules and setRC.tcl's via resistances
set block    $::env(BLOCK)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set vts      $::env(VTS)
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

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
read_def $results/final.def

# The tech LEF has no via resistance. setRC.tcl sets it and wants the
# units of a library read first.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

# ASAP7 has one rule set, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/views.spef
