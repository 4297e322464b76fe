add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's rows, then the mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The mesh straps start at the first bump's column or row, moved by
# mesh_shift. Offsets count from the core's corner to the middle of the strap.
set core [$block getCoreArea]
set bump_start [expr {$bump_origin + $mesh_shift}]
foreach {layer width spacing pitch} $mesh_straps {
  set corner [expr {double([expr {$layer eq "M8" ? [$core yMin] : [$core xMin]}]) / $micron}]
  set offset [expr {fmod($bump_start - $corner, $pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

set layers {M1 M2 M5 M6 M7 M8 M9}
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
  if {[dict exists $cut_pitches $lower]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $lower]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# the partitions' supply pins are M6 straps, met from the top's M7 straps
define_pdn_grid -name partitions -macro -cells {hbsr_port} -grid_over_boundary \
  -voltage_domains CORE -halo [list $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [dict get $cut_pitches M6]

pdngen
source $flow/hydrus_bsr/bumps.tcl
