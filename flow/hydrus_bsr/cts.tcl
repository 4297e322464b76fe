set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
source $flow/hydrus_bsr/settings.tcl
source $flow/common/corners.tcl
source $flow/common/checks.tcl
source $flow/common/clock_tree.tcl

# Each gate of a slice and its enable register go side by side at the mean
# location of the registers behind the gate, through the clock gates that
# synthesis added, before the tree is built.
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [$inst findITerm GCLK]
    if {$out eq "NULL"} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && ![string match BUF* [[$inst getMaster] getName]]} {
        set out "NULL"
      }
    }
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend sinks {*}[gate_sinks [$out getNet]]
    } elseif {[$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL"} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc place_gates_at_registers {block gates} {
  set micron [$block getDbUnitsPerMicron]
  foreach pair $gates {
    lassign $pair gate register
    set sinks [gate_sinks [[[$block findInst $gate] findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      error "no registers behind $gate"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $sinks {
      lassign [inst_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    puts [format "clock: %s and its enable register at (%.1f, %.1f) um, the mean of %d registers" $gate \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}] [llength $sinks]]
    place_root $block $x $y [list $gate $register]
  }
}

# gate and enable register of each slice, found by the gate's instance name
proc slice_gates {block gate_suffix register_suffix} {
  set names [lmap inst [$block getInsts] {$inst getName}]
  set gates {}
  foreach gate [lsearch -all -inline -glob $names *$gate_suffix] {
    set prefix [string range $gate 0 end-[string length $gate_suffix]]
    set found {}
    foreach name $names {
      if {[string equal -length [string length $prefix] $prefix $name]
          && [string match $register_suffix [string range $name [string length $prefix] end]]} {
        lappend found $name
      }
    }
    if {[llength $found] != 1} {
      error "the gate $gate has [llength $found] enable registers"
    }
    lappend gates [list $gate [lindex $found 0]]
  }
  return $gates
}

# The tree builder hung the gates together on one net of its upper levels,
# whose wire reached the monitor's gate 80 um from its driver, and the slew at
# that gate and its enable register was 66 ps at TT by sign-off's extraction.
# A gate further than the limit from its driver gets a buffer of its own
# beside it, on the same net, for itself and its enable register. Taking the
# buffer from the net above instead loaded that net with the far wire and
# brought every register 25 ps later.
proc gate_buffers {block gates limit buffer} {
  set micron [$block getDbUnitsPerMicron]
  foreach pair $gates {
    lassign $pair gate register
    set gate_inst [$block findInst $gate]
    set net [[$gate_inst findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [inst_center $gate_inst] x y
    lassign [inst_center $driver] dx dy
    set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $micron}]
    if {$distance <= $limit} {
      continue
    }
    set label [string map {. _ / _ \\ {} [ _ ] _} $gate]
    insert_buffer -buffer_cell $buffer -load_pins [list $gate/CLK $register/CLK] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clkbuf_gate_$label -net_name clknet_gate_$label
    puts [format "clock: %s and its enable register on a %s of their own on %s, %.1f um from %s" $gate \
      $buffer [$net getName] $distance [$driver getName]]
  }
}

read_db $out/placed.odb
set_mode layout
read_sdc_strict $::env(SDC)
set_dont_use $dont_use
unset_dont_use $hold_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port
# Placement's repair had put buffers of its own behind some inputs, which
# buffer_ports leaves, and setup repair took out the one behind
# m3_axi_arready. Sign-off wants a buffer at every port that switches.
keep_port_buffers
buffer_ports -buffer_cell $port_buffer
detailed_placement

# gates of the crossbar's slices and the monitor, each with its enable register
set gates [slice_gates [ord::get_db_block] $slice_gate_cell $slice_enable_register]
if {[llength $gates] != $slice_gate_count} {
  error "[llength $gates] slice gates found, not $slice_gate_count"
}
place_gates_at_registers [ord::get_db_block] $gates
detailed_placement

# register tree
# With the partitions on the net the tree builder took them on a tree of its
# own from the middle of the die, 220 to 245 ps to their pins, and balanced
# them to their latest register rather than their mean.
set partitions [detach_macro_clocks [ord::get_db_block] noc_clk]
build_clock_tree $clock_max_slew $clock_max_skew $clock_buffers $clock_root_buffer $clock_tree_buffers \
  $clock_cluster_size $clock_cluster_diameter
set_propagated_clock [all_clocks]
foreach pair $gates {
  clock_beside [ord::get_db_block] {*}[lreverse $pair]
}
gate_buffers [ord::get_db_block] $gates $gate_wire_limit $gate_buffer

# trunk to the partitions, and the two levels' registers onto one mean
set ::clock_tree_built 1
set channel [open $::env(PARTITION_DIR)/hbsr_port_[dict get $repair_corners $balance_corner].latency]
set partition_latency [string trim [read $channel]]
close $channel
set columns [lmap north $north_row south $south_row { list $north $south }]
set tree_input [build_trunk [ord::get_db_block] noc_clk $partitions $columns $clock_root_buffer $trunk_cells]
size_trunk_columns [ord::get_db_block] $balance_corner $trunk_column_sizes $clock_max_slew
balance_tree_root [ord::get_db_block] noc_clk noc_clk $partition_latency $balance_corner $root_delay_sizes $tree_input
balance_blocks [ord::get_db_block] noc_clk noc_clk $partition_latency $balance_corner $balance_buffers $balance_limit $balance_offset
source $flow/common/netlist_edits.tcl
source $flow/common/scan_leaf_order.tcl
scan_order_by_leaf [ord::get_db_block] $scan_chains $scan_chain_head
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# constraints again, now against the tree
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
# Inputs that reach no cell (unused APB write data bits) are listed as
# unconstrained once their delay has a reference pin; they carry no path.
set unloaded {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    lappend unloaded [string map {[ \\[ ] \\]} [$port getName]]
  }
}
check_constraints $out/cts_check_setup.rpt $unloaded
add_modes $other_modes

# repair at the slow and the fast corner together
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement
global_connect
check_supplies $supply_nets placed

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $out/cts_timing.rpt
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_corner_slacks
report_figures
report_run_time

write_db $out/cts.odb
