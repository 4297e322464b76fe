# Flat timing of the level's routed netlist and sign-off parasitics at its pins,
# with the partitions' netlists and parasitics at the top, in the terms of a
# timing model's arcs: setup and hold of each input against the clock pin, and
# the late and early arrival at each output. Each is taken from the worst path
# at the pin, with the clock uncertainty set to 0 since a model leaves it to the
# level above. Each output's load is written with its figures, so that the
# model is timed into the same load.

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

set period [get_property [get_clocks $::env(CHECK_CLOCK)] period]
set channel [open $out/netlist_${level}_${mode}_$corner.txt w]
foreach name $::env(CHECK_PINS) {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    foreach side {max min} arc {setup hold} {
      set path [lindex [find_timing_paths -from $port -path_delay $side -sort_by_slack] 0]
      if {$path eq ""} {
        miss "no $side path from $name"
      }
      set external [get_property [lindex [get_property $path points] 0] arrival]
      set data [expr {[get_property $path arrival] - $external}]
      # setup: data delay less the capture clock's time left; hold the other way round
      if {$side eq "max"} {
        set value [expr {$data - ([get_property $path required] - $period)}]
      } else {
        set value [expr {[get_property $path required] - $data}]
      }
      puts $channel [format "%s %s %.2f" $name $arc $value]
    }
  } else {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    puts $channel [format "%s load %.3f" $name [sta::capacitance_sta_ui $load]]
    foreach side {max min} arc {late early} {
      set path [lindex [find_timing_paths -to $port -path_delay $side -sort_by_slack] 0]
      if {$path eq ""} {
        miss "no $side path to $name"
      }
      puts $channel [format "%s %s %.2f" $name $arc [get_property $path arrival]]
    }
  }
}
close $channel
puts "netlist $level $mode $corner: [llength $::env(CHECK_PINS)] pins of $level timed"
