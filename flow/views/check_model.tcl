# The model in a wrapper that joins every pin to a port of the same name, with
# ideal clock and data edges at the ports as in the netlist's run, against that
# run's figures at the same pins.

set out $::env(OUT_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set tolerance $::env(CHECK_TOLERANCE)

proc miss {message} {
  puts "MISS model check $::level $::mode $::corner: $message"
  exit 1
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
puts "model $level $mode $corner: [file tail $::env(MODEL)] in a wrapper of [llength $ports] ports"

# Ideal edges at the ports, and each output's load as in the netlist's run. The
# model's checks hold the level's own derates, and its delay arcs are derated
# by the level above like its own cells, as the top's constraints do.
set clock_port [get_ports $::env(CHECK_CLOCK)]
create_clock -name model_clock -period 1000 $clock_port
set_propagated_clock [all_clocks]
set data_inputs [lsearch -all -inline -not [all_inputs] $clock_port]
set_input_delay 0 -clock model_clock $data_inputs
set_output_delay 0 -clock model_clock [all_outputs]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set figures $out/netlist_${level}_${mode}_$corner.txt
set report_file $out/model_${level}_${mode}_$corner.rpt
if {[info exists ::env(FIGURES)]} {
  set figures $::env(FIGURES)
  set report_file [file rootname $figures].rpt
}
set channel [open $figures]
set rows {}
foreach row [split [string trim [read $channel]] \n] {
  if {[llength $row] != 3} {
    miss "unparsed line of [file tail $figures]: $row"
  }
  if {[lindex $row 1] eq "load"} {
    set_load [lindex $row 2] [get_ports [lindex $row 0]]
    set loaded([lindex $row 0]) 1
  } else {
    lappend rows $row
  }
}
close $channel
if {![llength $rows]} {
  miss "no figures of the netlist"
}
set report [open $report_file w]
puts $report [format "%-24s %-6s %10s %10s %8s" pin arc netlist model diff]
set worst 0.0
set faults {}
foreach row $rows {
  lassign $row name arc expected
  set port [get_ports $name]
  if {$arc in {late early} && ![info exists loaded($name)]} {
    miss "no load of output $name in the netlist's figures"
  }
  switch $arc {
    setup {
      set path [lindex [find_timing_paths -from $port -path_delay max -sort_by_slack] 0]
      set value [expr {$path eq "" ? "" : 1000 - [get_property $path slack]}]
    }
    hold {
      set path [lindex [find_timing_paths -from $port -path_delay min -sort_by_slack] 0]
      set value [expr {$path eq "" ? "" : -[get_property $path slack]}]
    }
    late - early {
      set path [lindex [find_timing_paths -to $port -path_delay [expr {$arc eq "late" ? "max" : "min"}] -sort_by_slack] 0]
      set value [expr {$path eq "" ? "" : [get_property $path arrival]}]
    }
    default {
      miss "unknown arc $arc"
    }
  }
  if {$value eq ""} {
    lappend faults "$name $arc: no arc in the model"
    puts $report [format "%-24s %-6s %10.2f %10s" $name $arc $expected none]
    continue
  }
  set difference [expr {$value - $expected}]
  puts $report [format "%-24s %-6s %10.2f %10.2f %8.2f" $name $arc $expected $value $difference]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s %s: model %.2f ps, netlist %.2f ps" $name $arc $value $expected]
  }
}
close $report
foreach fault $faults {
  puts "MISS model check $level $mode $corner: $fault, beyond $tolerance ps"
}
puts [format "model check %s %s %s: %d arcs, largest difference %.2f ps (tolerance %s ps), see %s" \
  $level $mode $corner [llength $rows] $worst $tolerance $report_file]
if {[llength $faults]} {
  exit 1
}
