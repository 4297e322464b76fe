# The north row stands as hardened (R0), its AXI pins on the north edge. The
# south row is mirrored about the spine (MX), so its AXI pins face south and
# the spine pins of both rows face the spine.

foreach row [list $north_row $south_row] y [list $north_y $south_y] orientation {R0 MX} {
  foreach name $row x $columns {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hbsr_port"} {
      error "partition $name is missing"
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
    puts [format "partitions: %s at %.3f %.3f %s" $name $x $y $orientation]
  }
}

# the channels between partitions carry wires only
foreach y [list $north_y $south_y] {
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    create_blockage -region [list [expr {$left + $width}] $y $right [expr {$y + $height}]]
    puts [format "partitions: plain channel %.3f to %.3f" [expr {$left + $width}] $right]
  }
}
