# ---------------------------------------------------------------------------
# picture.tcl : PNG of a placed or routed level, from its DEF
# ---------------------------------------------------------------------------

set block    $::env(BLOCK)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BRANCH_DIR)]} {
  read_lef $::env(BRANCH_DIR)/dpd_branch.lef
}
set stage $::env(STAGE)
read_def $results/$stage.def

set width  1600
set picture runs/${block}_$stage.png
if {[info exists ::env(WIDTH)]} {
  set width   $::env(WIDTH)
  set picture $::env(PICTURE)
}
save_image -width $width $picture
