proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells that must sit at the root of the tree are placed side by side at a
# point, before the tree is built.
proc place_root {block x y names} {
  set micron [$block getDbUnitsPerMicron]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name to place at the root"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] + int(0.216 * $micron)}]
  }
}

# beside a port, just inside the core
proc place_at_port {block port names} {
  set pin [$block findBTerm $port]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  if {$y > ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {$y - 2 * $micron}]
  } else {
    set y [expr {$y + int(0.54 * $micron)}]
  }
  place_root $block $x $y $names
}

# at the mean location of the registers, on a row
proc place_at_registers {block names halo_x} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "no registers to place the root among"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set micron [$block getDbUnitsPerMicron]
  puts [format "clock: the registers' mean location is (%.1f, %.1f) um over %d registers" \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}] $count]

  # Where that falls on a macro or its halo, the cells go to the nearer side
  # of it, side by side, since legalizing could part them across the macros.
  set width 0
  foreach name $names {
    incr width [expr {[[[$block findInst $name] getMaster] getWidth] + int(0.216 * $micron)}]
  }
  set halo [expr {round($halo_x * $micron)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMin] - $halo}]
    set east [expr {[$box xMax] + $halo}]
    if {$x + $width <= $west || $x >= $east || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set x [expr {$x - $west < $east - $x ? $west - $width : $east}]
  }
  puts [format "clock: root cells from (%.1f, %.1f) um" [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  place_root $block $x $y $names
}

# The tree builder would put the SRAMs on a tree of their own, clocked far
# from their registers. Their clock pins leave the net while the tree is
# built and join the register tree's nearest leaf afterwards.
proc detach_macro_clocks {block pins} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# leaf nets of a clock net: nets at or below it, through buffers, that reach a register's clock pin
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [$iterm isInputSignal]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$out getNet]]
      }
    } elseif {[$inst findITerm SI] ne "NULL" || [string match DFF* $master]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  return {}
}

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net above the nearest register leaf. The SRAM's inputs need 50 ps of hold,
# so its buffer then climbs the tree until its clock comes at least lead
# ahead of that leaf's registers at the given corner, which takes the hold
# from the registers that feed it without padding each data pin.
proc attach_macro_clocks {block detached {corner ""} {lead 0}} {
  set micron [$block getDbUnitsPerMicron]
  set pins {}
  foreach item $detached {
    lassign $item name pin net_name
    dict lappend pins [list $name $net_name] $pin
  }
  dict for {key names} $pins {
    lassign $key name net_name
    set inst [$block findInst $name]
    set iterms [lmap pin $names { $inst findITerm $pin }]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves [$block findNet $net_name]] {
      lassign [driver_center $leaf] lx ly
      if {$lx eq ""} {
        continue
      }
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register leaf under $net_name for $name"
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    foreach iterm $iterms {
      $iterm connect $parent
    }
    set label [string map {. _ / _} $name]
    insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] \
      -load_pins [lmap pin $names { string cat $name / $pin }] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clkbuf_macro_$label -net_name clknet_macro_$label
    puts [format "clock: %s (%s) under %s, beside the leaf %s %.1f um away" $name [join $names { }] \
      [$parent getName] [$leaf_driver getName] [expr {double($best_distance) / $micron}]]
    if {$lead <= 0} {
      continue
    }

    set register ""
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm QN] ne "NULL"} {
        set register [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        break
      }
    }
    set macro_pin $name/[lindex $names 0]
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    while {1} {
      estimate_parasitics -placement
      set ahead [expr {[pin_latency $register $corner] - [pin_latency $macro_pin $corner]}]
      if {$ahead >= $lead} {
        break
      }
      # never onto a clock gate's own output, which drives one root buffer
      set upper_input [[[$parent getFirstOutput] getInst] findITerm A]
      if {$upper_input eq "NULL" || [$upper_input getNet] eq "NULL"} {
        break
      }
      set upper_driver [[$upper_input getNet] getFirstOutput]
      if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
        break
      }
      set parent [$upper_input getNet]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $parent
    }
    puts [format "clock: %s on %s, %.1f ps ahead of %s at %s" $name [$parent getName] $ahead $register $corner]
  }
}

# A register that must be clocked as early as a gate goes on the net of that gate's clock pin.
proc clock_beside {block register gate} {
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  set iterm [[$block findInst $register] findITerm CLK]
  $iterm disconnect
  $iterm connect $net
  puts "clock: $register on [$net getName], beside $gate"
}

# early and late arrival of a clock edge at a pin, in the session's time unit
proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin: $text"
  }
  expr {($early + $late) / 2}
}

# Delay cells go in front of each block's clock pin until the block's
# registers (pin latency plus the block's own mean latency) meet the mean
# latency of the top's registers at the given corner. A block that ends
# further than the limit from that mean, early or late, stops the flow.
proc balance_blocks {block clock pin_name block_latency corner buffer limit} {
  set micron [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::sinks $clock] $corner]
  set target [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set pin $name/$pin_name
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set added 0
    while {1} {
      estimate_parasitics -placement
      set reached [expr {[pin_latency $pin $corner] + $block_latency}]
      set short [expr {$target - $reached}]
      if {$short < 10 || $added >= 12} {
        break
      }
      incr added
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clkbuf_balance_$name -net_name clknet_balance_$name
    }
    puts [format "clock: %s gets %d delay cells, its registers at %.1f against the top's %.1f" $name $added $reached $target]
    if {abs($reached - $target) > $limit} {
      error [format "the registers of %s end %.1f ps from the top's mean, more than %.0f" $name [expr {$reached - $target}] $limit]
    }
  }
}
