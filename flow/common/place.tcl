set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
source $flow/common/platform.tcl
source $flow/common/checks.tcl

read_db $out/floorplan.odb
read_sdc_strict $::env(SDC)
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_placement -timing_driven -density $place_density

source $flow/common/scan_stitch.tcl
global_connect
check_constraints $out/place_check_setup.rpt

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_macros
check_supplies $supply_nets placed

# timing at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/place_timing.rpt
report_checks -path_delay max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
report_figures

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# congestion estimate, not kept in the database
global_route -allow_congestion -verbose -congestion_report_file $out/place_congestion.rpt
report_wire_length -summary -global_route
report_run_time
