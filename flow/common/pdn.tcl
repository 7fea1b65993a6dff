# ---------------------------------------------------------------------------
# pdn.tcl : power grid common to both levels
# ---------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6, and the memories' M4 pins
# joined to the M5 straps that cross them. Each level adds its own top
# layer and calls pdngen. A memory pitch adds M5 straps of that pitch over
# the memories, whose supply bars on M4 are thin.
proc core_grid {pin_layer {memory_pitch 0}} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
  if {$memory_pitch > 0} {
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_pitch -offset 0.3
    add_pdn_connect -grid memories -layers {M5 M6}
  }
  add_pdn_connect -grid memories -layers {M4 M5}
}
