# ---------------------------------------------------------------------------
# synth.tcl : gatesyn script for one level of the design
# ---------------------------------------------------------------------------

# ===========================================================================
# Arguments
# ===========================================================================

# Words key=value. top, out, files, sdc, sdc_dir and platform are needed.
array set arg {vts LVT,RVT blackbox {} threads 8 effort medium}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set arg($key) $value
}
foreach key {top out files sdc sdc_dir platform} {
  if {![info exists arg($key)]} {
    error "synth.tcl: $key= is missing"
  }
}
file mkdir $arg(out)

set_thread_count $arg(threads)

# ===========================================================================
# Libraries
# ===========================================================================

# The first library sets the units, so the standard cells (ps, fF) go
# ahead of the memories (ns, pF).
set lib_dir $arg(platform)/lib/NLDM
foreach vt [split $arg(vts) ,] {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $arg(platform)/lef/asap7_tech_1x_201209.lef
foreach vt [split $arg(vts) ,] {
  set tag [string map {VT {}} $vt]
  read_lef $arg(platform)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
flow_source $arg(platform)/setRC.tcl

# Flops map to DFFHQNx1-3 only, whose scan twins the layout swaps in.
# DFFHQx4 has no twin, and latches stay in the clock gates alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# ===========================================================================
# Sources
# ===========================================================================

# A file of rtl/asap7 replaces its namesake in rtl/common: the clock gate
# and clock mux are built there from fixed cells.
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] \n] {
  set path [string trim $line]
  if {$path eq "" || [string match #* $path]} {
    continue
  }
  set cell_level rtl/asap7/[file tail $path]
  if {[string match rtl/common/* $path] && [file exists $cell_level]} {
    set path $cell_level
  }
  lappend sources $path
}
close $list

if {$arg(blackbox) ne ""} {
  read_rtl -top $arg(top) -blackbox $arg(blackbox) {*}$sources
} else {
  read_rtl -top $arg(top) {*}$sources
}

# ===========================================================================
# Settings
# ===========================================================================

# Every module keeps its border, so cells can be counted by unit, while
# logic is still optimised across the borders. The clock roots are
# flattened, because the constraints name their cells flat
# (u_occ_tx.u_mux.u_mux); names that a level lacks are passed over.
set clock_root_cells {
  u_occ_tx.u_mux.u_mux u_occ_orx.u_mux.u_mux u_hclk_root.u_mux.u_mux
  u_occ_tx.u_sync_mode.stage2 u_occ_orx.u_sync_mode.stage2
  u_hclk_root.u_sync_mode.stage2 u_hclk_root.stage3
}
set_keep_hierarchy -all -across -as_named $clock_root_cells

# Registers pair by name with the RTL and constant or equal ones stay,
# because the sign-off RTL check cannot follow merged registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off procedures from their own folder,
# and the speed grades' periods from the folder above their own. Each
# folder named first is opened to the reader by an empty file.
set sdc_dirs [list $arg(sdc_dir) [file dirname [file dirname $arg(sdc)]]]
set opener [open $arg(out)/sdc_folders.sdc w]
close $opener
foreach dir [lrange $sdc_dirs 0 end-1] {
  read_sdc -read_dir $dir $arg(out)/sdc_folders.sdc
}
read_sdc -read_dir [lindex $sdc_dirs end] $arg(sdc)

# ===========================================================================
# Synthesis and results
# ===========================================================================

synthesize -effort $arg(effort)

# The layout reads the flat netlist, whose names carry the unit's path as
# the constraints spell it (u_occ_tx.u_sync_mode...). The netlist with its
# modules serves the counts by module.
write_netlist -flat -paths $arg(out)/synth.v
write_netlist $arg(out)/synth_modules.v
report_results > $arg(out)/synth_results.rpt
report_cell_usage > $arg(out)/synth_cells.rpt
report_cell_usage -flat > $arg(out)/synth_cells_flat.rpt
report_design_area > $arg(out)/synth_area.rpt
report_estimate -path_count 4 > $arg(out)/synth_estimate.rpt
report_checks -path_count 20 > $arg(out)/synth_paths.rpt
