add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the rows
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are M4 bars across the full width of the macro. M5
# straps over each macro land on every bar and meet the M6 straps above.
set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
if {[llength $sram_cells]} {
  define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -grid_over_boundary \
    -voltage_domains CORE -halo $sram_grid_halo
  foreach {layer width spacing pitch offset} $macro_straps {
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen
