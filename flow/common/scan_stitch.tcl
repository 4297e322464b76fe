# Chains are stitched by location after global placement, each within the
# flops of its own clock. The flops of one clock are cut into one vertical strip
# per chain, west to east, by count. Each chain runs north through the western
# half of its strip and back south through the eastern half, so both of its
# ends lie at the south edge.

set block [ord::get_db_block]
set db [ord::get_db]
source $flow/common/netlist_edits.tcl

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine over bands of one half strip, upward or downward
proc band_order {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction eq "up" ? $row : -$row}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_root {block iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set clock [clock_root $block [$inst findITerm CLK]]
    dict lappend flops_by_clock $clock [list [lindex [location $inst] 0] $inst]
  }
}
set chains_by_clock {}
foreach chain $scan_chains {
  dict lappend chains_by_clock [lindex $chain 2] $chain
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "[llength $flops] scan flops on clock '$clock' have no chain"
  }
}
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]

set step [expr {2 * [$block getDbUnitsPerMicron]}]
dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "chains on clock '$clock' have no scan flops"
  }
  set flops [lsort -integer -index 0 [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  set chain_count [llength $chains]
  set index 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set first [expr {$total * $index / $chain_count}]
    set last [expr {$total * ($index + 1) / $chain_count - 1}]
    set strip {}
    foreach item [lrange $flops $first $last] {
      lappend strip [lindex $item 1]
    }
    set half [expr {[llength $strip] / 2}]
    set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] $band up] \
                      [band_order [lrange $strip $half end] $band down]]

    # a chain must not end on the first stage of a synchronizer
    set head {}
    set body {}
    foreach inst $order {
      set held 0
      foreach pattern $scan_chain_head {
        if {[string match $pattern [$inst getName]]} {
          set held 1
        }
      }
      if {$held} {
        lappend head $inst
      } else {
        lappend body $inst
      }
    }
    set order [concat $head $body]

    set previous [port_net $block $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set out_net [port_net $block $scan_out]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_unread $driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_driver_[regsub -all {\W} $scan_out {}]"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [[$block findBTerm $scan_out] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] > 0 ? [$pin_box yMin] - $step : [$pin_box yMax] + $step}]
    $buffer setPlacementStatus PLACED

    puts "scan: chain from $scan_in to $scan_out on $clock, [llength $order] flops"
    incr index
  }
}
