# The model in a wrapper that joins every pin to a port of the same name, with
# ideal clock and data edges at the ports as in the netlist's run, against that
# run's figures at every port and for every clock. A port is either timed there
# or left out under a rule, and an arc that the netlist's run lacks must be
# missing from the model too.

set out $::env(OUT_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set tolerance $::env(CHECK_TOLERANCE)

proc miss {message} {
  puts "MISS model check $::level $::mode $::corner: $message"
  exit 1
}

proc format_figure {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.2f $value]
}

# wrapper, from the ports of the level's netlist
set channel [open $::env(VIEWS)/$level.v]
set text [read $channel]
close $channel
if {![regexp "module $level \\((\[^)\]*)\\);" $text -> port_list]} {
  miss "no module header in $::env(VIEWS)/$level.v"
}
set declarations [join [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text] \n]
unset text
set ports [lmap name [split $port_list ,] { string trim $name }]
set wrapper $out/${level}_model_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${level}_wrapper ([join $ports {, }]);"
puts $channel [string trim $declarations]
puts $channel "  $level u_model ([join [lmap name $ports { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(MODEL)
read_verilog $wrapper
link_design ${level}_wrapper
set port_names [lmap port [get_ports *] { get_full_name $port }]
puts "model $level $mode $corner: [file tail $::env(MODEL)] in a wrapper of [llength $port_names] ports"

set figures $out/netlist_${level}_${mode}_$corner.txt
set report_file $out/model_${level}_${mode}_$corner.rpt
if {[info exists ::env(FIGURES)]} {
  set figures $::env(FIGURES)
  set report_file [file rootname $figures].rpt
}
set channel [open $figures]
set expected {}
set left_out {}
foreach row [split [string trim [read $channel]] \n] {
  set name [lindex $row 0]
  if {$name ni $port_names} {
    miss "$name of [file tail $figures] is no port of $level"
  }
  set figured($name) 1
  switch -- [llength $row]:[lindex $row 1] {
    3:load {
      set loads($name) [lindex $row 2]
    }
    3:skip {
      dict lappend left_out [lindex $row 2] $name
    }
    4:setup - 4:hold - 4:late - 4:early {
      lassign $row name arc clock value
      dict set expected $name "$arc $clock" $value
    }
    default {
      miss "unparsed line of [file tail $figures]: $row"
    }
  }
}
close $channel
if {![dict size $expected]} {
  miss "no figures of the netlist"
}

# every port has figures or a rule, and a pin on the model
set faults {}
foreach name $port_names {
  if {![info exists figured($name)]} {
    lappend faults "$name: no figure of the netlist and no rule leaves it out"
  } elseif {![dict exists $expected $name] && $name ni [concat {*}[dict values $left_out]]} {
    lappend faults "$name: no arc in the netlist's figures"
  }
  if {![llength [get_pins -quiet u_model/$name]]} {
    lappend faults "$name: no pin in the model"
  }
}
if {![dict exists $left_out clock]} {
  miss "no clock port in [file tail $figures]"
}

# Ideal edges at the ports, every clock with the same one, and each output's
# load as in the netlist's run. The model's checks hold the level's own
# derates, and its delay arcs are derated by the level above like its own
# cells, as the top's constraints do.
set clock_names [dict get $left_out clock]
foreach name $clock_names {
  create_clock -name $name -period 1000 [get_ports $name]
}
set_propagated_clock [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set launch_clock [lindex $clock_names 0]
set_input_delay 0 -clock $launch_clock $data_inputs
set_output_delay 0 -clock $launch_clock [all_outputs]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
foreach {name load} [array get loads] {
  set_load $load [get_ports $name]
}

# model against netlist, arc by arc
# The times are read with the path ends' own methods, as in the netlist's run.
proc model_arc {port arc clock} {
  set clock [get_clocks $clock]
  switch $arc {
    setup {
      set path [lindex [find_timing_paths -from $port -to $clock -path_delay max -sort_by_slack] 0]
      return [expr {$path eq "" ? "none" : 1000 - [sta::time_sta_ui [$path slack]]}]
    }
    hold {
      set path [lindex [find_timing_paths -from $port -to $clock -path_delay min -sort_by_slack] 0]
      return [expr {$path eq "" ? "none" : -[sta::time_sta_ui [$path slack]]}]
    }
    late - early {
      set side [expr {$arc eq "late" ? "max" : "min"}]
      set path [lindex [find_timing_paths -from $clock -to $port -path_delay $side -sort_by_slack] 0]
      return [expr {$path eq "" ? "none" : [sta::time_sta_ui [$path data_arrival_time]]}]
    }
  }
  miss "unknown arc $arc"
}

set report [open $report_file w]
puts $report [format "%-24s %-6s %-8s %10s %10s %8s" pin arc clock netlist model diff]
set worst 0.0
set worst_arc none
set compared 0
foreach name $port_names {
  set port [get_ports $name]
  set arcs [expr {[get_property $port direction] eq "input" ? {setup hold} : {late early}}]
  if {$name in $clock_names} {
    continue
  }
  if {[dict exists $expected $name] && [get_property $port direction] eq "output" && ![info exists loads($name)]} {
    lappend faults "$name: no load in the netlist's figures"
  }
  foreach arc $arcs {
    foreach clock $clock_names {
      set netlist none
      if {[dict exists $expected $name "$arc $clock"]} {
        set netlist [dict get $expected $name "$arc $clock"]
      }
      set value [model_arc $port $arc $clock]
      if {$netlist eq "none" && $value eq "none"} {
        continue
      }
      set line [format "%-24s %-6s %-8s %10s %10s" $name $arc $clock [format_figure $netlist] [format_figure $value]]
      if {$value eq "none"} {
        lappend faults "$name $arc $clock: no arc in the model"
      } elseif {$netlist eq "none"} {
        lappend faults [format "%s %s %s: model %.2f ps, no path in the netlist" $name $arc $clock $value]
      } else {
        set difference [expr {$value - $netlist}]
        append line [format " %8.2f" $difference]
        incr compared
        set timed($name) 1
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set worst_arc "$name $arc $clock"
        }
        if {abs($difference) > $tolerance} {
          lappend faults [format "%s %s %s: model %.2f ps, netlist %.2f ps, beyond %s ps" \
            $name $arc $clock $value $netlist $tolerance]
        }
      }
      puts $report $line
    }
  }
}
close $report

foreach fault [lrange $faults 0 19] {
  puts "MISS model check $level $mode $corner: $fault"
}
if {[llength $faults] > 20} {
  puts "MISS model check $level $mode $corner: [expr {[llength $faults] - 20}] more"
}
set counts [lmap {rule names} $left_out { format "%s %d" $rule [llength $names] }]
puts [format "model check %s %s %s: %d arcs compared at %d of %d ports, %s left out, largest difference %.2f ps (%s),\
  tolerance %s ps, see %s" $level $mode $corner $compared [array size timed] [llength $port_names] [join $counts {, }] \
  $worst $worst_arc $tolerance $report_file]
exit [expr {[llength $faults] > 0}]
