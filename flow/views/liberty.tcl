# One corner a session: with several loaded, the fast model can take the slow
# corner's clock-to-output and hide hold misses at the level above.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow/$level/settings.tcl
source $flow/common/checks.tcl
source $flow/views/flat.tcl

# the partitions flat, with their netlists and sign-off parasitics
set partition_views [expr {$level eq "hbsr_port" ? "" : $::env(PARTITION_DIR)}]
set partitions [read_flat_level $level $corner $out $partition_views]

# The model is written without set_driving_cell, since the driver's delay
# can be counted into every arc, the clock pin's included.
set ::sdc_mode $mode
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
unset ::sdc_mode ::sdc_no_drivers

report_clock_skew
report_wns -digits 1
report_worst_slack -min -digits 1

set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
set model $out/$name.lib
write_timing_model -library_name $name -cell_name $level $model

# write_timing_model leaves out exceptions with -to or -through, so it can give
# an input a check against a clock that the constraints set false (presetn's
# hold against noc_clk in shift). Every setup, hold, recovery and removal arc
# of an input named in such an exception is kept only where flat timing finds
# a path to that clock on the same side, late or early.

# clocks by source port
set clocks_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clocks_of_port [get_full_name $source] $clock
  }
}
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $clocks_of_port [get_full_name $port]]} {
    dict set inputs [get_full_name $port] $port
  }
}

# inputs named in exceptions with -to or -through
set exceptions $out/${name}_exceptions.sdc
write_sdc -no_timestamp $exceptions
set channel [open $exceptions]
set commands [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
file delete $exceptions
set exception_inputs {}
foreach command $commands {
  if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s} $command]
      || ![regexp {\s-(rise_|fall_)?(to|through)\s} $command]} {
    continue
  }
  set lists [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $command]
  if {[llength $lists] / 2 != [regexp -all {get_ports} $command]} {
    error "model: cannot read the ports of the exception: $command"
  }
  foreach {-> names} $lists {
    foreach port_name $names {
      if {[dict exists $inputs $port_name] && $port_name ni $exception_inputs} {
        lappend exception_inputs $port_name
      }
    }
  }
}

# timing groups of the model's pins
# The model is read as one group or closing brace a line, which is how
# write_timing_model lays it out, and anything else stops the session.
set channel [open $model]
fconfigure $channel -translation binary
set lines [split [read $channel] \n]
close $channel
set stack {}
set cells {}
set arcs {}
set number 0
foreach line $lines {
  incr number
  set bare [regsub -all {"[^"]*"} $line {}]
  set bare [regsub -all {/\*.*?\*/} $bare {}]
  if {[string match {*/\**} $bare] || [string match {*\*/*} $bare]} {
    error "model: $model line $number: comment over several lines"
  }
  set opens [regexp -all {\{} $bare]
  set closes [regexp -all {\}} $bare]
  if {$opens == 0 && $closes == 0} {
    if {[lindex $stack end 0] eq "timing"
        && [regexp {^\s*(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;\s*$} $line -> key value]} {
      set attributes($key) $value
    }
    continue
  }
  if {$opens == 1 && $closes == 0 && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind group]} {
    lappend stack [list $kind $group $number]
    if {$kind eq "cell"} {
      lappend cells $group
    } elseif {$kind eq "timing"} {
      array unset attributes
    }
    continue
  }
  if {$opens != 0 || $closes != 1 || [string trim $bare] ne "\}" || ![llength $stack]} {
    error "model: $model line $number: cannot parse '[string trim $line]'"
  }
  lassign [lindex $stack end] kind group first
  set stack [lrange $stack 0 end-1]
  if {$kind eq "timing" && [lindex $stack end 0] eq "pin"} {
    if {![info exists attributes(timing_type)]} {
      error "model: $model line $first: timing group without timing_type"
    }
    set related [expr {[info exists attributes(related_pin)] ? $attributes(related_pin) : ""}]
    dict lappend arcs [lindex $stack end 1] [list $attributes(timing_type) $related $first $number]
  } elseif {$kind eq "pin" && ![dict exists $arcs $group]} {
    dict set arcs $group {}
  }
}
if {[llength $stack] || [lindex $lines end] ne ""} {
  error "model: $model ends inside a group or without a newline"
}
if {$cells ne [list $level]} {
  error "model: $model holds the cells '$cells', not $level alone"
}

# arcs without a path under the constraints
set removed {}
foreach port_name $exception_inputs {
  if {![dict exists $arcs $port_name]} {
    error "model: no pin $port_name in $model"
  }
  foreach arc [dict get $arcs $port_name] {
    lassign $arc type related first last
    if {![regexp {^(setup|hold|recovery|removal)_} $type -> check]
        || ![dict exists $clocks_of_port $related]} {
      continue
    }
    set side [expr {$check in {setup recovery} ? "max" : "min"}]
    set paths [find_timing_paths -from [dict get $inputs $port_name] \
      -to [dict get $clocks_of_port $related] -path_delay $side]
    if {[llength $paths]} {
      continue
    }
    puts "model: removed $port_name $type $related: no path under the constraints"
    lappend removed $first $last
  }
}

if {[llength $removed]} {
  set kept {}
  set start 1
  foreach {first last} [lsort -integer -stride 2 -index 0 $removed] {
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} [lindex $lines $first-1]]
        || [string trim [lindex $lines $last-1]] ne "\}"} {
      error "model: no timing group at lines $first to $last of $model"
    }
    lappend kept {*}[lrange $lines $start-1 $first-2]
    set start [expr {$last + 1}]
  }
  lappend kept {*}[lrange $lines $start-1 end]
  set channel [open $model.part w]
  fconfigure $channel -translation binary
  puts -nonewline $channel [join $kept \n]
  close $channel
  file rename -force $model.part $model
}

# mean arrival of each clock at its registers, which the level above balances to
set channel [open $out/$name.clocks w]
foreach clock [all_clocks] {
  set mean [level_mean_arrival [get_name $clock] $partitions]
  puts $channel [format "%s %.1f" [get_name $clock] $mean]
  puts [format "figures: %s mean clock arrival %.1f ps at %s in %s" [get_name $clock] $mean $corner $mode]
}
close $channel
report_run_time
