# The worst setup and hold slack at every port and of every clock, timed from
# the level's views alone: its netlist, SPEF and standalone constraints. A run
# with REFERENCE set compares them with the figures of the same run under the
# flow's own constraints.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set label "$level $mode $corner"
source $flow/$level/settings.tcl
if {$mode eq "shift"} {
  set macro_libs [lmap lib $macro_libs { string map {hbsr_port_CORNER hbsr_port_shift_CORNER} $lib }]
}
source $flow/common/platform.tcl

proc miss {message} {
  puts "MISS sdc check $::label: $message"
  exit 1
}

read_verilog $views/$level.v
if {![link_design -no_black_boxes $level]} {
  miss "link incomplete"
}
read_spef $views/${level}_$corner.spef
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  miss "[file tail $::env(SDC)] does not read: $message"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set figures {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set path [lindex [find_timing_paths $where $port -path_delay $side -sort_by_slack] 0]
    dict set figures "$name $side" [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
  }
}
foreach clock [all_clocks] {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_group [get_name $clock] -path_delay $side -sort_by_slack] 0]
    dict set figures "clock:[get_name $clock] $side" [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
  }
}

if {![info exists ::env(REFERENCE)]} {
  set channel [open $out/sdc_${level}_${mode}_$corner.txt w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
  puts "sdc check $label: [dict size $figures] figures under [file tail $::env(SDC)]"
  exit 0
}

set channel [open $::env(REFERENCE)]
set rows [split [string trim [read $channel]] \n]
close $channel
set tolerance $::env(CHECK_TOLERANCE)
set faults {}
set worst 0.0
set compared 0
foreach row $rows {
  if {[llength $row] != 3} {
    miss "unparsed line of $::env(REFERENCE): $row"
  }
  lassign $row name side reference
  if {![dict exists $figures "$name $side"]} {
    lappend faults "$name $side: not timed under the standalone constraints"
    continue
  }
  set value [dict get $figures "$name $side"]
  dict unset figures "$name $side"
  if {$value eq "none" || $reference eq "none"} {
    if {$value ne $reference} {
      lappend faults "$name $side: slack $value, $reference under the flow's constraints"
    }
    continue
  }
  incr compared
  set difference [expr {$value - $reference}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s %s: slack %.2f ps, %.2f ps under the flow's constraints" $name $side $value $reference]
  }
}
dict for {key value} $figures {
  lappend faults "$key: timed only under the standalone constraints"
}
foreach fault [lrange $faults 0 19] {
  puts "MISS sdc check $label: $fault"
}
if {[llength $faults] > 20} {
  puts "MISS sdc check $label: [expr {[llength $faults] - 20}] more"
}
puts [format "sdc check %s: %d slacks compared, largest difference %.2f ps (tolerance %s ps)" \
  $label $compared $worst $tolerance]
exit [expr {[llength $faults] > 0}]
