# Flat timing of the level's routed netlist and sign-off parasitics at every
# port, with the partitions' netlists and parasitics at the top, in the terms
# of a timing model's arcs: setup and hold of each input against each clock
# pin, and the late and early arrival at each output from each clock pin. Each
# is taken from the worst path at the port for that clock, with the clock
# uncertainty set to 0 since a model leaves it to the level above. Each output's load is written with its figures, so that
# the model is timed into the same load. A port with no path at all is left
# out only under one of the rules below, and any other fails the check.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
source $flow/$level/settings.tcl
source $flow/common/checks.tcl
source $flow/views/flat.tcl

proc miss {message} {
  puts "MISS model check $::level $::mode $::corner: $message"
  exit 1
}

set partition_views [expr {$level eq "hbsr_port" ? "" : $::env(PARTITION_DIR)}]
if {[catch {read_flat_level $level $corner $::env(VIEWS) $partition_views} message]} {
  miss $message
}

set ::sdc_mode $mode
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_clock_uncertainty 0 [all_clocks]

# each clock by the port that it starts at, which is the model's related pin
set clock_ports {}
set clock_ports_of {}
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  if {[llength $sources] != 1} {
    miss "clock [get_name $clock] has [llength $sources] sources"
  }
  lappend clock_ports {*}$sources
  dict set clock_ports_of [get_name $clock] [lindex $sources 0]
}

# rules for a port with no path
proc rule_of {port} {
  set pin [sta::get_port_pin $port]
  set net [get_nets -quiet -of_objects $port]
  if {[get_property $port direction] eq "input"} {
    if {[sta::pin_case_logic_value $pin] ne "X"} {
      return case
    }
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
      return unconnected
    }
  } elseif {[sta::pin_sim_logic_value $pin] ne "X"} {
    return constant
  }
  return ""
}

# Times are read with the path objects' own methods, since get_property fails
# on some of the path points of the top. The arcs are taken from the capture
# clock's arrival, not from the required time, so that a set_max_delay with
# -ignore_clock_latency (the reset pins in func) still gives the setup against
# the clock pin that the model holds.
proc arrival_of {path} {
  sta::time_sta_ui [$path data_arrival_time]
}

proc input_arc {path side} {
  set external [sta::time_sta_ui [[lindex [get_property $path points] 0] arrival]]
  set data [expr {[arrival_of $path] - $external}]
  set latency [sta::time_sta_ui [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]
  set margin [sta::time_sta_ui [$path margin]]
  if {$side eq "max"} {
    return [expr {$data + $margin - $latency}]
  }
  return [expr {$latency + $margin - $data}]
}

set channel [open $out/netlist_${level}_${mode}_$corner.txt w]
set timed 0
set left_out {}
set faults {}
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
  lassign $port name port
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    lappend faults "$name: $direction port"
    continue
  }
  if {$name in $clock_ports} {
    puts $channel "$name skip clock"
    dict lappend left_out clock $name
    continue
  }

  set rows {}
  set found 0
  if {$direction eq "output"} {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    lappend rows [format "%s load %.3f" $name [sta::capacitance_sta_ui $load]]
  }
  # Worst path for each clock, capturing at an input and launching at an output.
  # Paths under a set_max_delay share a group with another clock's, so a few
  # endpoints of each group are read, not only the worst one.
  foreach side {max min} {
    if {$direction eq "input"} {
      set arc [expr {$side eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 8 -sort_by_slack]
      set clock_property endpoint_clock
    } else {
      set arc [expr {$side eq "max" ? "late" : "early"}]
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 8 -endpoint_path_count 8 \
        -sort_by_slack]
      set clock_property startpoint_clock
    }
    set done {}
    foreach path $paths {
      # A set_max_delay also bounds paths to unclocked pins (the reset bypass
      # muxes), which no arc of a model can hold.
      set clock [get_property $path $clock_property]
      if {$clock eq ""} {
        continue
      }
      set clock [get_name $clock]
      if {$clock in $done} {
        continue
      }
      lappend done $clock
      set value [expr {$direction eq "input" ? [input_arc $path $side] : [arrival_of $path]}]
      lappend rows [format "%s %s %s %.2f" $name $arc [dict get $clock_ports_of $clock] $value]
      incr found
    }
  }

  if {$found} {
    puts $channel [join $rows \n]
    incr timed
    continue
  }
  set rule [rule_of $port]
  if {$rule eq ""} {
    lappend faults "$name: no path at the $direction and no rule leaves it out"
    continue
  }
  puts $channel "$name skip $rule"
  dict lappend left_out $rule $name
}
close $channel

foreach fault [lrange $faults 0 19] {
  puts "MISS model check $level $mode $corner: $fault"
}
if {[llength $faults] > 20} {
  puts "MISS model check $level $mode $corner: [expr {[llength $faults] - 20}] more"
}
set counts [lmap {rule names} $left_out { format "%s %d" $rule [llength $names] }]
puts "netlist $level $mode $corner: $timed of [llength [get_ports *]] ports timed,\
  [tcl::mathop::+ 0 {*}[lmap {rule names} $left_out { llength $names }]] left out ([join $counts {, }])"
dict for {rule names} $left_out {
  if {$rule ne "clock"} {
    puts "netlist $level $mode $corner: left out as $rule: [join $names { }]"
  }
}
exit [expr {[llength $faults] > 0}]
