set workload $::env(POWER_WORKLOAD)
set out $::env(POWER_OUT)
set scope $::env(POWER_SCOPE)
file mkdir [file dirname $out]

proc miss {message} {
  puts "MISS power $::workload: $message"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

proc saif_name {name} {
  string map {\\ \\\\} $name
}

# Net activity of one run below the scope, keyed by the net's path with its escapes dropped,
# as {T0 T1 TX TC} in ps and toggles from the file's start time to the end of the run.
proc read_activity {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set duration {}
  set timescale {}
  set levels {}
  set nets [dict create]
  foreach line $lines {
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend levels [plain $name]
    } elseif {$line eq "(NET"} {
      lappend levels {}
    } elseif {$line eq ")"} {
      set levels [lrange $levels 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      set where [join [lsearch -all -inline -exact -not $levels {}] /]
      if {$where eq $::scope} {
        dict set nets [plain $name] [list $t0 $t1 $tx $tc]
      } elseif {[string match $::scope/* $where]} {
        dict set nets [string range $where [string length $::scope/] end]/[plain $name] [list $t0 $t1 $tx $tc]
      }
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (.*)\)$} $line -> timescale]} {
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)\M} $line]} {
    } elseif {[string trim $line] ne ""} {
      miss "$path: unparsed line: $line"
    }
  }
  if {$duration eq "" || [string trim $timescale] ne "1 ps"} {
    miss "$path: no duration, or a time unit other than 1 ps"
  }
  if {[dict size $nets] == 0} {
    miss "$path: no nets below $::scope"
  }
  return [list $duration $nets]
}

# inputs
set netlists $::env(POWER_NETLISTS)
set top_spef $::env(POWER_TOP_SPEF)
set partition_spef $::env(POWER_PARTITION_SPEF)
set start_activity $::env(POWER_START_ACTIVITY)
set end_activity $::env(POWER_END_ACTIVITY)
foreach file [concat $netlists [list $top_spef $partition_spef $start_activity $end_activity $::env(POWER_SDC)]] {
  if {![file readable $file]} {
    miss "$file is missing"
  }
}

source [file join [file dirname [info script]] power_design.tcl]
set partitions [read_power_design $netlists]

# drivers without parasitics, mostly unread inputs, unless a file is cut short
set nets [get_nets -hierarchical *]
report_parasitic_annotation -report_unannotated > $out.parasitics
set channel [open $out.parasitics]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> open_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers]} {
  miss "no driver counts in $out.parasitics"
}
set share [expr {100.0 * ($open_drivers + $partial_drivers) / [llength $nets]}]
puts [format "parasitics %s: %d drivers without and %d with partial parasitics, %.2f%% of %d nets" \
  $workload $open_drivers $partial_drivers $share [llength $nets]]
if {$share > 100.0 * $::env(POWER_MAX_OPEN_DRIVERS)} {
  miss [format "%.2f%% of nets without full parasitics, above %.2f%%" $share [expr {100.0 * $::env(POWER_MAX_OPEN_DRIVERS)}]]
}

# constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set clock [get_clocks $::env(POWER_CLOCK)]
set period [get_property $clock period]
if {abs($period - $::env(POWER_PERIOD)) > 0.01} {
  miss "$::env(POWER_CLOCK) has a period of $period ps, not $::env(POWER_PERIOD)"
}
if {![get_property $clock is_propagated]} {
  miss "$::env(POWER_CLOCK) is not propagated"
}

# The simulator records from a given time to the end of the run only, so the window is the run
# recorded from the window's start less the same run recorded from its end.
lassign [read_activity $start_activity] from_start start_nets
lassign [read_activity $end_activity] from_end end_nets
lassign $::env(POWER_WINDOW_NS) start_ns end_ns
set window [expr {$from_start - $from_end}]
if {$window != ($end_ns - $start_ns) * 1000} {
  miss "the activity files differ by $window ps, not by the window of [expr {($end_ns - $start_ns) * 1000}] ps"
}

# The simulator writes each net once, at its own level and without the cells, so every leaf
# pin takes the activity of its net.
set net_activity [dict create]
set pin_lines [dict create]
set nets_missing 0
foreach net $nets {
  set key [plain [get_full_name $net]]
  if {![dict exists $start_nets $key] || ![dict exists $end_nets $key]} {
    incr nets_missing
    continue
  }
  set durations {}
  foreach from_start_value [dict get $start_nets $key] from_end_value [dict get $end_nets $key] {
    if {$from_start_value < $from_end_value} {
      miss "net $key has less activity from the window's start than from its end"
    }
    lappend durations [expr {$from_start_value - $from_end_value}]
  }
  dict set net_activity $key $durations
  lassign $durations t0 t1 tx tc
  foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == false"] {
    set name [get_full_name $pin]
    if {[string first \\/ $name] >= 0} {
      miss "$name has a divider inside an instance name, which SAIF cannot carry"
    }
    set cut [string last / $name]
    dict lappend pin_lines [string range $name 0 [expr {$cut - 1}]] \
      "([string range $name [expr {$cut + 1}] end] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))"
  }
}

# window activity by top port and leaf pin
set saif [open $out.saif w]
puts $saif "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $saif "(TIMESCALE 1 ps)\n(DURATION $window)"
foreach level [split $scope /] {
  puts $saif "(INSTANCE $level"
}
puts $saif "(NET"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $net_activity [plain $name]]} {
    lassign [dict get $net_activity [plain $name]] t0 t1 tx tc
    puts $saif "([saif_name $name] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))"
  }
}
puts $saif ")"
set children [dict create]
foreach cell [dict keys $pin_lines] {
  dict lappend children [string range $cell 0 [expr {[string last / $cell] - 1}]] $cell
}
foreach parent [lsort [dict keys $children]] {
  set levels [expr {$parent eq "" ? {} : [split $parent /]}]
  foreach level $levels {
    puts $saif "(INSTANCE [saif_name $level]"
  }
  foreach cell [dict get $children $parent] {
    puts $saif "(INSTANCE [saif_name [lindex [split $cell /] end]]\n(NET\n[join [dict get $pin_lines $cell] \n]\n)\n)"
  }
  puts -nonewline $saif [string repeat ")\n" [llength $levels]]
}
puts -nonewline $saif [string repeat ")\n" [expr {[llength [split $scope /]] + 1}]]
close $saif
read_saif -scope $scope $out.saif

# share of pins annotated from the simulation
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
  miss "no pin annotated from $out.saif"
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set annotated [dict get $counts saif]
set share [expr {100.0 * $annotated / $pins}]
puts [format "annotation %s: %d of %d pins from the simulation (%.2f%%), %d nets not in the activity files" \
  $workload $annotated $pins $share $nets_missing]
if {$share < 100.0 * $::env(POWER_MIN_ANNOTATED)} {
  miss [format "%.2f%% of pins annotated from the simulation, below %.2f%%" $share [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}]]
}

# power by group
report_power -digits 4 > $out.rpt
set channel [open $out.rpt]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $channel] -> design_total]} {
  miss "no total in $out.rpt"
}
close $channel

# power by leaf instance, summed by partition
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
report_power -instances $leaves -digits 6 -format json > $out.instances.json
set channel [open $out.instances.json]
set totals [dict create]
foreach {- name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*?"total": ([-+0-9.eE]+)} [read $channel]] {
  dict set totals [plain $name] $total
}
close $channel
if {[dict size $totals] != [llength $leaves]} {
  miss "$out.instances.json holds [dict size $totals] instances, not [llength $leaves]"
}

set summary [open $out.summary w]
puts $summary "workload $workload"
puts $summary "window_ns $start_ns $end_ns"
puts $summary "pins $pins"
puts $summary "annotated $annotated"
puts $summary "design $design_total"

# SRAM macros apart, with the share of the window that each enable is high and its times in ps
set srams {}
foreach sram [get_cells -hierarchical -filter "ref_name == $::env(POWER_SRAM_CELL)" *] {
  set name [plain [get_full_name $sram]]
  lappend srams $name
  set enables {}
  set enable_lines {}
  foreach pin {ren_in wen_in} {
    set key [plain [get_full_name [get_nets -of_objects [get_pins [get_full_name $sram]/$pin]]]]
    if {![dict exists $net_activity $key]} {
      miss "no activity at $name/$pin"
    }
    lassign [dict get $net_activity $key] t0 t1 tx tc
    lappend enables [format %.6f [expr {double($t1) / $window}]]
    lappend enable_lines "enable $name $pin $t0 $t1 $tx $tc"
  }
  puts $summary "sram $name [dict get $totals $name] [join $enables]"
  puts $summary [join $enable_lines \n]
}

set groups [dict create top 0.0]
foreach partition $partitions {
  dict set groups [plain $partition] 0.0
}
dict for {name total} $totals {
  if {$name in $srams} {
    continue
  }
  set group [lindex [split $name /] 0]
  if {$group eq $name || ![dict exists $groups $group]} {
    set group top
  }
  dict set groups $group [expr {[dict get $groups $group] + $total}]
}
dict for {group total} $groups {
  puts $summary "cells $group $total"
}
close $summary
puts "power $workload: $out.rpt, $out.summary"
