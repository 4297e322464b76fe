# The SRAMs stand in one column at the middle of the core, two stacks back to
# back. The write buffer's stack faces west (R0), toward the write path that
# runs from the AXI W pins down to spn_w. The reassembly buffer's stack faces
# east (MY), toward the read path that runs from spn_r up to the AXI R pins.

set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $micron)}]
set y_grid [expr {round($macro_y_grid * $micron)}]

set write_stack {}
set read_stack {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match $write_buffer_macros $name]} {
    lappend write_stack $name
  } elseif {[string match $reassembly_macros $name]} {
    lappend read_stack $name
  } else {
    error "macro $name belongs to neither SRAM stack"
  }
}
puts "macros: write buffer [llength $write_stack], reassembly [llength $read_stack]"

set center_x [expr {(([$core xMin] + [$core xMax]) / 2) / $site * $site}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Stacks are centred on the core and start on a multiple of the y grid, which
# keeps the M4 pins on M4 tracks and the stack's foot on a row boundary.
proc place_stack {block names side center_x center_y y_grid orientation} {
  set height 0
  foreach name $names {
    incr height [[[$block findInst $name] getMaster] getHeight]
  }
  set y [expr {($center_y - $height / 2) / $y_grid * $y_grid}]
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set x [expr {$side eq "west" ? $center_x - $width : $center_x}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr y [[$inst getMaster] getHeight]
  }
}
place_stack $block $write_stack west $center_x $center_y $y_grid R0
place_stack $block $read_stack east $center_x $center_y $y_grid MY

# halos
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $micron)}]
set halo_y [expr {round($halo_y * $micron)}]
set keepouts {}
foreach name [concat $write_stack $read_stack] {
  set box [[$block findInst $name] getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# Gaps narrower than the channel limit, between two keep-outs or between a
# keep-out and the core edge, get a soft blockage. The placer would otherwise
# fill them with logic that the router cannot reach.
set limit [expr {round($channel_limit * $micron)}]
set edges [list \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]]]
set channels {}
foreach lower $keepouts {
  foreach upper [concat $keepouts $edges] {
    lassign $lower ax0 ay0 ax1 ay1
    lassign $upper bx0 by0 bx1 by1
    foreach {gap_lo gap_hi span_lo span_hi} [list \
        $ay1 $by0 [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}] \
        $by1 $ay0 [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}] \
        $ax1 $bx0 [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}] \
        $bx1 $ax0 [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]] vertical {1 1 0 0} {
      if {$gap_hi > $gap_lo && $gap_hi - $gap_lo < $limit && $span_hi > $span_lo} {
        if {$vertical} {
          set region [list $span_lo $gap_lo $span_hi $gap_hi]
        } else {
          set region [list $gap_lo $span_lo $gap_hi $span_hi]
        }
        if {$region ni $channels} {
          lappend channels $region
        }
      }
    }
  }
}
foreach region $channels {
  set microns {}
  foreach value $region {
    lappend microns [expr {double($value) / $micron}]
  }
  create_blockage -soft -region $microns
  puts "macros: soft blockage over channel $microns"
}
