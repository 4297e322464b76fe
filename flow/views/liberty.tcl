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
      set tables {}
    }
    continue
  }
  if {$opens != 0 || $closes != 1 || [string trim $bare] ne "\}" || ![llength $stack]} {
    error "model: $model line $number: cannot parse '[string trim $line]'"
  }
  lassign [lindex $stack end] kind group first
  set stack [lrange $stack 0 end-1]
  if {$kind in {rise_constraint fall_constraint} && [lindex $stack end 0] eq "timing"} {
    dict set tables $kind [list $first $number]
  } elseif {$kind eq "timing" && [lindex $stack end 0] eq "pin"} {
    if {![info exists attributes(timing_type)]} {
      error "model: $model line $first: timing group without timing_type"
    }
    set related [expr {[info exists attributes(related_pin)] ? $attributes(related_pin) : ""}]
    dict lappend arcs [lindex $stack end 1] [list $attributes(timing_type) $related $first $number $tables]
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

# write_timing_model follows no timing arc that starts at a cell's output, and
# the full adder's SN output has arcs from its own CON output: a path that runs
# through one is left out of the model, which then takes a shorter path for the
# check (the top's m3_axi_awready asked 11.4 ps less setup at SS than flat
# timing). For each input, clock, side and input edge, the worst flat path is
# read with the clock uncertainty at 0, as the model has it. Where that path
# runs from one output of a cell to another and asks more than the model's
# constraint at zero transition on both pins (the first entry of the table, and
# the transitions that the path has), the table is raised by the difference.
set_clock_uncertainty 0 [all_clocks]

proc input_check {path side} {
  set external [sta::time_sta_ui [[lindex [get_property $path points] 0] arrival]]
  set data [expr {[sta::time_sta_ui [$path data_arrival_time]] - $external}]
  set latency [sta::time_sta_ui [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]
  set margin [sta::time_sta_ui [$path margin]]
  if {$side eq "max"} {
    return [expr {$data + $margin - $latency}]
  }
  return [expr {$latency + $margin - $data}]
}

# whether the path takes an arc from one output pin of a cell to another
proc output_to_output {path} {
  set previous ""
  foreach point [get_property $path points] {
    set pin [$point pin]
    set name [get_full_name $pin]
    set cell [file dirname $name]
    if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
      set previous ""
      continue
    }
    if {$previous eq $cell && [file tail $name] ne $previous_pin} {
      return 1
    }
    set previous $cell
    set previous_pin [file tail $name]
  }
  return 0
}

proc table_first {lines first last} {
  for {set index $first} {$index < $last - 1} {incr index} {
    if {[regexp {^\s*values\s*\(\s*"\s*([-+0-9.eE]+)} [lindex $lines $index] -> value]} {
      return [list $index $value]
    }
  }
  error "model: no values in the table at lines $first to $last"
}

set raised 0
foreach port_name [dict keys $inputs] {
  if {![dict exists $arcs $port_name]} {
    continue
  }
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach edge {rise fall} {
      set done {}
      foreach path [find_timing_paths -${edge}_from [dict get $inputs $port_name] -path_delay $side \
                      -group_path_count 8 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq "" || [get_name $clock] in $done} {
          continue
        }
        lappend done [get_name $clock]
        if {![output_to_output $path]} {
          continue
        }
        set flat [input_check $path $side]
        set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
        set matched 0
        foreach arc [dict get $arcs $port_name] {
          lassign $arc type related first last tables
          if {![string match ${check}_* $type] || $related ne $clock_port
              || ![dict exists $tables ${edge}_constraint]} {
            continue
          }
          incr matched
          lassign [dict get $tables ${edge}_constraint] table_start table_end
          lassign [table_first $lines $table_start $table_end] -> value
          set difference [expr {$flat - $value}]
          if {$difference <= 0.005} {
            continue
          }
          for {set index $table_start} {$index < $table_end - 1} {incr index} {
            set line [lindex $lines $index]
            if {![regexp {^(\s*(?:values\s*\(\s*)?")([^"]*)(".*)$} $line -> head numbers tail]} {
              continue
            }
            set numbers [join [lmap number [split $numbers ,] {
              format %.2f [expr {[string trim $number] + $difference}]
            }] ,]
            lset lines $index $head$numbers$tail
          }
          incr raised
          puts [format "model: raised %s %s %s %s by %.2f ps: flat %.2f, model %.2f, through an output-to-output arc" \
            $port_name $type $related ${edge}_constraint $difference $flat $value]
        }
        if {!$matched} {
          error "model: no $check arc of $port_name against $clock_port for a flat path"
        }
      }
    }
  }
}

if {[llength $removed] || $raised} {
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
