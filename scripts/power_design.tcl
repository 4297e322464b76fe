# The workload's design at the typical corner, shared by the power and breakdown scripts: the libraries of
# every threshold flavor that the netlists use, the SRAM's, both levels' netlists, the top's parasitics and
# each partition's in its place. The caller defines miss. Returns the partitions' instance names as the
# timer gives them.

proc read_power_design {netlists} {
  set flavors [dict create]
  foreach netlist $netlists {
    set channel [open $netlist]
    foreach {- flavor} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} [read $channel]] {
      dict set flavors $flavor 1
    }
    close $channel
  }
  if {[dict size $flavors] == 0} {
    miss "no kit cells in $netlists"
  }
  foreach flavor [dict keys $flavors] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $::env(POWER_LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_*.lib*]
      if {[llength $found] != 1} {
        miss "no single $group ${flavor}VT library at TT in $::env(POWER_LIB_DIR)"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $::env(POWER_SRAM_LIB)

  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design -no_black_boxes $::env(POWER_TOP)]} {
    miss "link incomplete, cells without a model"
  }
  read_spef $::env(POWER_TOP_SPEF)
  set partitions [lmap cell [get_cells -quiet -filter "ref_name == $::env(POWER_PARTITION)" *] { get_full_name $cell }]
  if {![llength $partitions]} {
    miss "no $::env(POWER_PARTITION) instance in $::env(POWER_TOP)"
  }
  foreach partition $partitions {
    read_spef -path $partition $::env(POWER_PARTITION_SPEF)
  }
  return $partitions
}
