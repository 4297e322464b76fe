set workload $::env(POWER_WORKLOAD)
set out $::env(POWER_OUT)
set scope $::env(POWER_SCOPE)
file mkdir [file dirname $out]

proc miss {message} {
  puts "MISS breakdown $::workload: $message"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

# inputs
set netlists $::env(POWER_NETLISTS)
set activity $::env(POWER_ACTIVITY)
set summary $::env(POWER_SUMMARY)
foreach file [concat $netlists [list $::env(POWER_TOP_SPEF) $::env(POWER_PARTITION_SPEF) $activity $summary \
    $::env(POWER_SDC) $::env(POWER_SRAM_LIB)]] {
  if {![file readable $file]} {
    miss "$file is missing"
  }
}

# the run's total as make power found it
set channel [open $summary]
set text [read $channel]
close $channel
if {![regexp -line {^workload (\S+)$} $text -> summary_workload] || $summary_workload ne $workload
    || ![regexp -line {^design ([-+0-9.eE]+)$} $text -> summary_total]
    || ![regexp -line {^window_ns (\d+) (\d+)$} $text -> start_ns end_ns]} {
  miss "$summary is not the summary of the $workload run"
}

source [file join [file dirname [info script]] power_design.tcl]
set partitions [lmap partition [read_power_design $netlists] { plain $partition }]
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# window activity
if {[catch {read_saif -scope $scope $activity} error]} {
  miss "$activity unreadable: $error"
}
report_activity_annotation -report_unannotated > $out.annotation
set channel [open $out.annotation]
set counts [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count]} {
    dict set counts $source $count
  }
}
close $channel
if {![dict exists $counts saif]} {
  miss "no pin annotated from $activity"
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set annotated [dict get $counts saif]
set annotated_share [expr {100.0 * $annotated / $pins}]
puts [format "annotation %s: %d of %d pins from the simulation (%.2f%%)" $workload $annotated $pins $annotated_share]
if {$annotated_share < 100.0 * $::env(POWER_MIN_ANNOTATED)} {
  miss [format "%.2f%% of pins annotated from the simulation, below %.2f%%" $annotated_share \
    [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}]]
}

# power of the design and of every leaf
report_power -digits 6 > $out.rpt
set channel [open $out.rpt]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $channel] -> design_total]} {
  miss "no total in $out.rpt"
}
close $channel
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
report_power -instances $leaves -digits 6 -format json > $out.json
set channel [open $out.json]
set power [dict create]
foreach {- name internal switching leakage total} [regexp -all -inline \
    {"name": "([^"]*)",\s*"internal": ([-+0-9.eE]+),\s*"switching": ([-+0-9.eE]+),\s*"leakage": ([-+0-9.eE]+),\s*"total": ([-+0-9.eE]+)} \
    [read $channel]] {
  dict set power [plain $name] [list $internal $switching $leakage $total]
}
close $channel
if {[dict size $power] != [llength $leaves]} {
  miss "$out.json holds [dict size $power] instances, not [llength $leaves]"
}

# leaf loads of a net, across the partition boundaries
proc leaf_loads {net} {
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

proc output_nets {instance} {
  set nets {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set net [$pin net]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  $pins finish
  return $nets
}

proc is_gate {cell} {
  string match ICG* $cell
}

proc is_register {cell} {
  regexp {^(ASYNC_)?(S?DF|DH|DL)} $cell
}

# Clock network from each clock source. A buffer or inverter on it passes the clock on, a gate
# passes it on one gate deeper, and any other load ends it.
set kind [dict create]
set depth [dict create]
set sinks [dict create]
set order {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set queue [list [list [get_nets -of_objects $source] 0 {}]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net gates parent
      foreach pin [leaf_loads $net] {
        set instance [$pin instance]
        set name [plain [get_full_name $instance]]
        if {$parent ne ""} {
          dict lappend sinks $parent $name
        }
        if {[dict exists $kind $name]} {
          continue
        }
        set cell [[$instance liberty_cell] name]
        set port [$pin port_name]
        if {[is_gate $cell] && $port eq "CLK"} {
          dict set kind $name gate
          set next [expr {$gates + 1}]
        } elseif {[[$instance liberty_cell] is_buffer] || [[$instance liberty_cell] is_inverter]} {
          dict set kind $name buffer
          set next $gates
        } elseif {[is_register $cell] && $port eq "CLK"} {
          dict set kind $name register
          dict set depth $name $gates
          continue
        } else {
          dict set kind $name sink
          dict set depth $name $gates
          continue
        }
        dict set depth $name $gates
        lappend order $name
        foreach output [output_nets $instance] {
          lappend queue [list $output $next $name]
        }
      }
    }
  }
}

proc level_of {name} {
  set cut [string first / $name]
  if {$cut > 0 && [string range $name 0 [expr {$cut - 1}]] in $::partitions} {
    return [string range $name 0 [expr {$cut - 1}]]
  }
  return top
}

# Top buffers whose loads are all partition pins or other such buffers form the trunk, and
# those ahead of the fork to the top's own tree are the shared root. A buffer that drives a
# register, gate or other sink itself is a leaf buffer.
set trunk [dict create]
set shared [dict create]
set leaf [dict create]
foreach name [lreverse $order] {
  if {[dict get $kind $name] ne "buffer"} {
    continue
  }
  set loads [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
  set only_partitions [expr {[llength $loads] > 0}]
  set partitions_reached 0
  foreach load $loads {
    if {[dict get $kind $load] ne "buffer"} {
      dict set leaf $name 1
    }
    if {[level_of $load] ne "top" || [dict exists $trunk $load] || [dict exists $shared $load]} {
      set partitions_reached 1
    }
    if {[level_of $load] eq "top" && ![dict exists $trunk $load]} {
      set only_partitions 0
    }
  }
  if {[level_of $name] eq "top" && $partitions_reached} {
    dict set [expr {$only_partitions ? "trunk" : "shared"}] $name 1
  }
}

# units of the top by name
set ports [llength $partitions]
set port_registers {r_data r_idx r_resp r_last r_valid b_idx b_resp b_valid}
set widest [dict create]
foreach name [dict keys $power] {
  if {[regexp {^u_xbar\.([a-z_]+)\[(\d+)\]\$} $name -> register bit] && $register in $port_registers} {
    if {![dict exists $widest $register] || [dict get $widest $register] <= $bit} {
      dict set widest $register [expr {$bit + 1}]
    }
  }
}
dict for {register bits} $widest {
  if {$bits % $ports} {
    miss "u_xbar.$register has $bits bits, not a whole number for each of $ports ports"
  }
}

proc named_unit {name} {
  if {[regexp {^u_xbar\.g_chan\[(\d+)\]\.(u_ar|u_aw|u_w|u_r|u_b)[.\[$]} $name -> channel block]} {
    return "u_xbar.g_chan\[$channel\].$block"
  }
  if {[regexp {^u_xbar\.g_(port|out)\[(\d+)\]\.} $name -> - port]} {
    return "u_xbar port $port"
  }
  if {[regexp {^u_xbar\.([a-z_]+)\[(\d+)\]\$} $name -> register bit] && [dict exists $::widest $register]} {
    return "u_xbar port [expr {$bit / ([dict get $::widest $register] / $::ports)}]"
  }
  foreach {pattern unit} {u_xbar.* {u_xbar other} u_excl_mon.* u_excl_mon u_regs.* u_regs
      u_noc_rst_sync.* {reset synchronizers} u_apb_rst_sync.* {reset synchronizers}} {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# Clock buffers and the gates at the crossbar's own level take the unit that most of the
# registers behind them belong to.
set behind [dict create]
foreach name [lreverse $order] {
  set tally [dict create]
  foreach load [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}] {
    if {[dict get $kind $load] eq "register"} {
      dict incr tally [named_unit $load]
    } elseif {[dict exists $behind $load]} {
      dict for {unit count} [dict get $behind $load] {
        dict incr tally $unit $count
      }
    }
  }
  dict set behind $name $tally
}

proc majority {name} {
  set best ""
  set most 0
  dict for {unit count} [dict get $::behind $name] {
    if {$unit ne "" && $count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# Other cells without a unit take that of the first named cell in their fanout. Those that
# reach only partitions or ports are left unassigned.
proc fanout_unit {cell name} {
  set seen [dict create $name 1]
  set front [list $cell]
  set partition_reached 0
  while {[llength $front] && [dict size $seen] < 5000} {
    set next {}
    foreach driver $front {
      foreach net [output_nets $driver] {
        foreach pin [leaf_loads $net] {
          set instance [$pin instance]
          set load [plain [get_full_name $instance]]
          if {[level_of $load] ne "top"} {
            set partition_reached 1
          }
          if {[dict exists $seen $load] || [level_of $load] ne "top"} {
            continue
          }
          dict set seen $load 1
          set unit [named_unit $load]
          if {$unit ne ""} {
            return $unit
          }
          lappend next $instance
        }
      }
    }
    set front $next
  }
  return [expr {$partition_reached ? "unassigned, into partitions" : "unassigned"}]
}

# class and unit of every leaf
set labels {
  shared {clock root shared with the trunk}
  trunk {clock trunk to partitions}
  free_upper {clock tree ahead of gates, upper}
  free_leaf {clock tree ahead of gates, leaf}
  gated_upper {clock tree behind gates, upper}
  gated_leaf {clock tree behind gates, leaf}
  gate_first {clock gates, first on the path}
  gate_behind {clock gates behind another gate}
  register_free {registers, free-running}
  register_gated {registers, gated}
  logic {data logic}
}
set rows [dict create]
set units [dict create]
set flavor_rows [dict create]
set sram_rows [dict create]
set unclassified {}
foreach cell $leaves {
  set name [plain [get_full_name $cell]]
  set ref [get_property $cell ref_name]
  set level [level_of $name]
  set figures [dict get $power $name]
  if {$ref eq $::env(POWER_SRAM_CELL)} {
    dict lappend sram_rows $level $figures
    continue
  }
  set gates [expr {[dict exists $depth $name] ? [dict get $depth $name] : 0}]
  set role [expr {[dict exists $kind $name] ? [dict get $kind $name] : ""}]
  if {[is_gate $ref]} {
    set class [expr {$gates ? "gate_behind" : "gate_first"}]
  } elseif {$role eq "buffer"} {
    if {[dict exists $trunk $name]} {
      set class trunk
    } elseif {[dict exists $shared $name]} {
      set class shared
    } else {
      set class [expr {$gates ? "gated" : "free"}]_[expr {[dict exists $leaf $name] ? "leaf" : "upper"}]
    }
  } elseif {$role eq "register"} {
    set class [expr {$gates ? "register_gated" : "register_free"}]
  } elseif {[is_register $ref]} {
    lappend unclassified "$name ($ref, clock not reached from a clock source)"
    continue
  } else {
    set class logic
  }
  dict lappend rows [list $level $class] $figures
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $ref -> flavor]} {
    lappend unclassified "$name ($ref, no threshold flavor)"
    continue
  }
  dict lappend flavor_rows [list $level $flavor] $figures

  if {$level eq "top"} {
    set unit [named_unit $name]
    if {$class in {shared trunk}} {
      set unit "clock root and trunk"
    } elseif {($unit eq "" || $unit eq "u_xbar other") && $role in {buffer gate}} {
      set by_sinks [majority $name]
      set unit [expr {$by_sinks ne "" ? $by_sinks : ($unit ne "" ? $unit : "unassigned")}]
    } elseif {$unit eq ""} {
      set unit [fanout_unit $cell $name]
    }
    set group [expr {[string match *register* $class] ? "registers" : ($class eq "logic" ? "logic" : "clock")}]
    dict lappend units [list $unit $group] $figures
  }
}
if {[llength $unclassified]} {
  miss "[llength $unclassified] instances unclassified, such as [lindex $unclassified 0]"
}

# sums in mW
proc sum {lists} {
  set sums {0.0 0.0 0.0 0.0}
  foreach figures $lists {
    set sums [lmap a $sums b $figures { expr {$a + 1000.0 * $b} }]
  }
  return $sums
}

proc rows_of {table level class} {
  set found {}
  foreach key [dict keys $table] {
    if {($level eq "*" || [lindex $key 0] eq $level || ($level eq "partitions" && [lindex $key 0] ne "top"))
        && ($class eq "*" || [lindex $key 1] eq $class)} {
      lappend found {*}[dict get $table $key]
    }
  }
  return $found
}

set everything [sum [concat [rows_of $rows * *] {*}[dict values $sram_rows]]]
set classes_total [lindex $everything 3]
foreach {reference origin} [list [expr {1000.0 * $design_total}] "the router's design total" \
    [expr {1000.0 * $summary_total}] "the total in [file tail $summary]"] {
  if {abs($classes_total - $reference) > 0.001 * $reference} {
    miss [format "the classes sum to %.4f mW, %s is %.4f mW" $classes_total $origin $reference]
  }
}

# tables
set report [open $out.txt w]
puts $report "Power breakdown of the $workload run at the typical corner, in mW"
puts $report ""
puts $report "window       $start_ns $end_ns"
puts $report [format "annotated    %d of %d pins" $annotated $pins]
puts $report [format "classes      %.4f" $classes_total]
puts $report [format "router       %.4f" [expr {1000.0 * $design_total}]]
puts $report [format "summary      %.4f" [expr {1000.0 * $summary_total}]]

set format "%-12s  %-34s  %7s  %9s  %9s  %9s  %9s  %6s"
proc line {channel format values} {
  puts $channel [format $format {*}$values]
}
proc figures_line {channel format head cells sums share} {
  lassign $sums internal switching leakage total
  line $channel $format [list {*}$head $cells [format %.4f $internal] [format %.4f $switching] \
    [format %.4f $leakage] [format %.4f $total] $share]
}

puts $report "\nby class"
line $report $format {level class cells internal switching leakage total share}
foreach level [concat top partitions $partitions] {
  set level_rows [rows_of $rows $level *]
  set level_total [lindex [sum $level_rows] 3]
  foreach {class label} $labels {
    set members [rows_of $rows $level $class]
    set sums [sum $members]
    figures_line $report $format [list $level $label] [llength $members] $sums \
      [format %.1f%% [expr {$level_total > 0 ? 100.0 * [lindex $sums 3] / $level_total : 0.0}]]
  }
  figures_line $report $format [list $level {standard cells}] [llength $level_rows] [sum $level_rows] 100.0%
  if {$level ne "top"} {
    set macros [expr {$level eq "partitions" ? [concat {*}[dict values $sram_rows]] : \
      ([dict exists $sram_rows $level] ? [dict get $sram_rows $level] : {})}]
    figures_line $report $format [list $level {SRAM macros, apart}] [llength $macros] [sum $macros] -
  }
}

set top_rows [rows_of $rows top *]
set top_total [lindex [sum $top_rows] 3]
set unit_format "%-28s  %7s  %9s  %9s  %9s  %9s  %9s  %9s  %9s  %6s"
puts $report "\nby unit of the top's own cells"
line $report $unit_format {unit cells clock registers logic internal switching leakage total share}
set unit_names [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]]
set ordered {}
foreach unit [lsort -dictionary $unit_names] {
  if {$unit ni {{clock root and trunk} {unassigned, into partitions} unassigned}} {
    lappend ordered $unit
  }
}
foreach unit [concat $ordered {{clock root and trunk} {unassigned, into partitions} unassigned}] {
  set members {}
  set groups {}
  foreach group {clock registers logic} {
    set group_rows [expr {[dict exists $units [list $unit $group]] ? [dict get $units [list $unit $group]] : {}}]
    lappend members {*}$group_rows
    lappend groups [format %.4f [lindex [sum $group_rows] 3]]
  }
  lassign [sum $members] internal switching leakage total
  line $report $unit_format [list $unit [llength $members] {*}$groups [format %.4f $internal] \
    [format %.4f $switching] [format %.4f $leakage] [format %.4f $total] \
    [format %.1f%% [expr {100.0 * $total / $top_total}]]]
}

set flavor_format "%-12s  %-6s  %7s  %9s  %6s"
puts $report "\nleakage by threshold flavor"
line $report $flavor_format {level flavor cells leakage share}
foreach level {top partitions} {
  set level_leakage [lindex [sum [rows_of $rows $level *]] 2]
  foreach flavor {SL L R} {
    set members [rows_of $flavor_rows $level $flavor]
    set leakage [lindex [sum $members] 2]
    line $report $flavor_format [list $level $flavor [llength $members] [format %.4f $leakage] \
      [format %.1f%% [expr {$level_leakage > 0 ? 100.0 * $leakage / $level_leakage : 0.0}]]]
  }
}

puts $report "\nnotes"
puts $report "Switching power of a net is counted at the cell that drives it, so the wire from a partition's clock"
puts $report "pin to its first buffer counts in the top's clock trunk."
puts $report "Internal power of registers and gates is mostly that of their clock pin."
puts $report "SRAM macros are left out of the standard-cell sums and shares, because the budgets count them at"
puts $report "1.5 mW a macro at full rate."
close $report
puts "breakdown $workload: $out.txt"
