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

# Delay cells go in front of each block's clock pin while one, in the size
# among those given that lands nearest, brings the block's registers (pin
# latency plus the block's own mean latency) nearer to the mean latency of
# the top's registers at the given corner. A block that ends further than
# the limit from that mean, early or late, stops the flow. The aim may lie an
# offset after the mean.
proc balance_blocks {block clock pin_name block_latency corner buffers limit {offset 0}} {
  set micron [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set registers [dict get [clock_sink_arrivals $clock] $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set target [expr {$mean + $offset}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set pin $name/$pin_name
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set added 0
    estimate_parasitics -placement
    set reached [expr {[pin_latency $pin $corner] + $block_latency}]
    while {$reached < $target && $added < 12} {
      insert_buffer -buffer_cell [lindex $buffers 0] -load_pins [list $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clkbuf_balance_$name -net_name clknet_balance_$name
      set cell [[[[$inst findITerm $pin_name] getNet] getFirstOutput] getInst]
      if {![string match clkbuf_balance_* [$cell getName]]} {
        error "the cell in front of $pin is [$cell getName], not a delay cell"
      }

      # the size that lands nearest the mean
      set best ""
      foreach size $buffers {
        replace_cell $cell $size
        estimate_parasitics -placement
        set trial [expr {[pin_latency $pin $corner] + $block_latency}]
        if {$best eq "" || abs($trial - $target) < abs($best_trial - $target)} {
          set best $size
          set best_trial $trial
        }
      }
      if {abs($best_trial - $target) >= $target - $reached} {
        remove_buffers [list [$cell getName]]
        break
      }
      replace_cell $cell $best
      set reached $best_trial
      incr added
    }
    puts [format "clock: %s gets %d delay cells, its registers at %.1f against the top's %.1f and the aim %.1f" \
      $name $added $reached $mean $target]
    if {abs($reached - $mean) > $limit} {
      error [format "the registers of %s end %.1f ps from the top's mean, more than %.0f" $name [expr {$reached - $mean}] $limit]
    }
  }
}

# the cell that drives a pin, named inst/pin
proc pin_driver {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  [[$iterm getNet] getFirstOutput] getInst
}

proc pins_latency {pins corner} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { pin_latency $pin $corner }]] / [llength $pins]}
}

# The partitions' clock pins hang on a trunk of their own: a buffer beside
# the clock port, one in the middle of the partition columns, and one in each
# column between its north and south partition. The register tree's root,
# the port's only load while the partitions were off the net, hangs on the
# middle buffer beside the columns.
proc build_trunk {block port detached columns root_cell cells} {
  lassign $cells first_cell middle_cell column_cell
  set micron [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $port] getNet]
  set tree_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }
  if {[llength $tree_loads] != 1 || [[[lindex $tree_loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $root_cell]} {
    error "the port $port drives [llength $tree_loads] loads, not the register tree's root alone"
  }
  set tree_root [[lindex $tree_loads 0] getInst]
  set tree_input [$tree_root getName]/[[[lindex $tree_loads 0] getMTerm] getName]

  # partitions back on the port's net, by column
  set nets {}
  foreach item $detached {
    lassign $item name pin net_name
    dict set nets $name $pin
  }
  set middle_loads [list $tree_input]
  set sum_x 0
  set sum_y 0
  foreach column $columns {
    set pins {}
    set xs {}
    set ys {}
    foreach name $column {
      if {![dict exists $nets $name] || [dict get $nets $name] ne $port} {
        error "the partition $name was not taken off $port before the tree was built"
      }
      set iterm [[$block findInst $name] findITerm $port]
      $iterm connect $root
      lassign [$iterm getAvgXY] found x y
      lappend pins $name/$port
      lappend xs $x
      lappend ys $y
    }
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $micron}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $micron}]
    insert_buffer -buffer_cell $column_cell -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_trunk_column -net_name clknet_trunk_column
    lappend middle_loads [[pin_driver $block [lindex $pins 0]] getName]/A
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[dict size $nets] != [llength [concat {*}$columns]]} {
    error "[dict size $nets] partitions were taken off $port, [llength [concat {*}$columns]] are in columns"
  }
  set x [expr {$sum_x / [llength $columns]}]
  set y [expr {$sum_y / [llength $columns]}]
  insert_buffer -buffer_cell $middle_cell -load_pins $middle_loads -location [list $x $y] \
    -buffer_name clkbuf_trunk_middle -net_name clknet_trunk_middle
  set middle [pin_driver $block $tree_input]

  # The tree builder placed the register tree's root for a source at the
  # port, about 70 um west of the middle. Beside the middle buffer the
  # registers came 66 ps earlier.
  lassign [$middle getLocation] middle_x middle_y
  place_root $block [expr {$middle_x + [[$middle getMaster] getWidth] + int(0.216 * $micron)}] $middle_y \
    [list [$tree_root getName]]

  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {double(max([$box xMax], [$core xMin])) / $micron + 0.5}]
  set y [expr {double(([$box yMin] + [$box yMax]) / 2) / $micron}]
  insert_buffer -buffer_cell $first_cell -load_pins [list [$middle getName]/A] -location [list $x $y] \
    -buffer_name clkbuf_trunk_first -net_name clknet_trunk_first

  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]]} {
      puts [format "clock: %s %s at (%.1f, %.1f) um" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [inst_center $inst] { expr {double($value) / $micron} }]]
    }
  }
  return $tree_input
}

# Each column buffer takes the size that brings its partitions nearest to
# the latest column, so that the columns differ by sizes, not by delay cells.
# Sizes whose slew at the partitions' pins would exceed the limit are passed.
proc size_trunk_columns {block corner sizes slew_limit} {
  set columns {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk_column* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lappend columns [list $inst $loads]
  }
  estimate_parasitics -placement
  set latest [tcl::mathfunc::max {*}[lmap column $columns { pins_latency [lindex $column 1] $corner }]]
  foreach column $columns {
    lassign $column inst loads
    set best ""
    foreach size $sizes {
      replace_cell $inst $size
      estimate_parasitics -placement
      set slew [tcl::mathfunc::max {*}[lmap load $loads { get_property [get_pins $load] slew_max }]]
      set gap [expr {abs($latest - [pins_latency $loads $corner])}]
      if {$slew <= $slew_limit && ($best eq "" || $gap < $best_gap)} {
        set best $size
        set best_gap $gap
        set best_slew $slew
      }
    }
    if {$best eq ""} {
      error "no size of [$inst getName] keeps its partitions' clock slew within $slew_limit"
    }
    replace_cell $inst $best
    puts [format "clock: %s as %s, %.1f ps from the latest column, slew %.1f ps" [$inst getName] $best $best_gap \
      $best_slew]
  }
}

# mean clock arrival of the top's registers and of the partitions' (their
# pin and their own mean latency)
proc level_latencies {block clock pin_name block_latency corner} {
  estimate_parasitics -placement
  set registers [dict get [clock_sink_arrivals $clock] $corner]
  set top [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $pin_name] ne "NULL"} {
      lappend pins [$inst getName]/$pin_name
    }
  }
  list $top [expr {[pins_latency $pins $corner] + $block_latency}]
}

# While the top's registers come ahead of the partitions', a delay cell goes
# in front of the register tree's root, in the size of those given that
# brings the two means nearest. It stops when no size brings them nearer.
proc balance_tree_root {block clock pin_name block_latency corner sizes root_input} {
  set micron [$block getDbUnitsPerMicron]
  set slash [string last / $root_input]
  set root [$block findInst [string range $root_input 0 [expr {$slash - 1}]]]
  set root_pin [string range $root_input [expr {$slash + 1}] end]
  lassign [$root getLocation] x y
  set added 0
  while {$added < 12} {
    lassign [level_latencies $block $clock $pin_name $block_latency $corner] top partitions
    if {$top >= $partitions} {
      break
    }
    insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [list $root_input] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clkbuf_root_delay -net_name clknet_root_delay
    set cell [[[[$root findITerm $root_pin] getNet] getFirstOutput] getInst]
    if {![string match clkbuf_root_delay* [$cell getName]]} {
      error "the cell in front of $root_input is [$cell getName], not a delay cell"
    }
    set best ""
    foreach size $sizes {
      replace_cell $cell $size
      lassign [level_latencies $block $clock $pin_name $block_latency $corner] trial
      if {$best eq "" || abs($trial - $partitions) < $best_gap} {
        set best $size
        set best_gap [expr {abs($trial - $partitions)}]
      }
    }
    if {$best_gap >= $partitions - $top} {
      remove_buffers [list [$cell getName]]
      break
    }
    replace_cell $cell $best
    incr added
  }
  lassign [level_latencies $block $clock $pin_name $block_latency $corner] top partitions
  puts [format "clock: top's registers at %.1f, partitions' at %.1f with %d delay cells at the register tree's root" \
    $top $partitions $added]
}
