# A level's routed netlist with the sign-off parasitics, and at the top each
# partition's netlist and parasitics in its place, as flat timing reads them.
# No LEF is read, so that a partition links to its netlist and not to its
# abstract, and no partition model is read.

proc read_flat_level {level corner views partition_views} {
  global vt_flavors macro_libs
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $nldm/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach lib $macro_libs {
    if {![string match *CORNER* $lib]} {
      read_liberty $lib
    }
  }

  set netlists [list $views/$level.v]
  if {$partition_views ne ""} {
    set netlists [linsert $netlists 0 $partition_views/hbsr_port.v]
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design -no_black_boxes $level]} {
    error "link of $level incomplete"
  }

  read_spef $views/${level}_$corner.spef
  set partitions {}
  if {$partition_views ne ""} {
    set partitions [lmap cell [get_cells -filter "ref_name == hbsr_port" *] { get_full_name $cell }]
    if {![llength $partitions]} {
      error "no hbsr_port instance in $level"
    }
    foreach partition $partitions {
      read_spef -path $partition $partition_views/hbsr_port_$corner.spef
    }
  }
  return $partitions
}

# mean arrival of a clock at the registers of the level itself, outside its partitions
proc level_mean_arrival {clock partitions} {
  set arrivals [clock_sink_arrivals $clock]
  if {[dict size $arrivals] != 1} {
    error "no single set of $clock arrivals at the registers"
  }
  set times {}
  dict for {pin time} [lindex $arrivals 1] {
    if {[regexp {^([^/]+)/} [get_full_name $pin] -> head] && $head in $partitions} {
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "no register of the level on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
