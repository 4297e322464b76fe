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

# The bump array is centred on the die, with as many columns and rows as
# keep every pad inside it.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set bump_origin_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_origin_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
puts [format "bumps: %d columns from %.3f um, %d rows from %.3f um" $bump_columns $bump_origin_x $bump_rows $bump_origin_y]

# The mesh straps start at the first bump's column or row, moved by
# mesh_shift. Offsets count from the core's corner to the middle of the strap.
set core [$block getCoreArea]
foreach {layer width spacing pitch} $mesh_straps {
  set corner [expr {double([expr {$layer eq "M8" ? [$core yMin] : [$core xMin]}]) / $micron}]
  set bump_start [expr {($layer eq "M8" ? $bump_origin_y : $bump_origin_x) + $mesh_shift}]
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
