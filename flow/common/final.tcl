set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
source $flow/common/corners.tcl
source $flow/common/checks.tcl

# the last routed stage: route, or the repair after it where a level has one
if {![info exists final_source]} {
  set final_source route
}
read_db $out/$final_source.odb
set ::clock_tree_built 1
set_mode layout
read_sdc_strict $::env(SDC)
add_modes $other_modes

# metal under the pins of inputs that nothing reads
# The router draws no wire on a net without loads, so such a pin had only its pin shape and label
# in the GDS, and nothing for a wire from outside to land on.
set block [ord::get_db_block]
set covered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 0} {
    continue
  }
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] IOWIRE
    }
  }
  incr covered
}
puts "pins: metal under $covered pins of unread inputs"

# the database and DEF first, since extraction drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $out/final_timing.rpt
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_corner_slacks
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_run_time
