set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
source $flow/hydrus_bsr/settings.tcl
source $flow/common/corners.tcl
source $flow/common/checks.tcl

read_db $out/grt.odb
set ::clock_tree_built 1
set_mode layout
read_sdc_strict $::env(SDC)
add_modes $other_modes
set_dont_use $dont_use
unset_dont_use $hold_cells
source $platform/setRC.tcl

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $out/route_drc.rpt

# hold again on extracted wires
# The ports into the partitions read about 15 ps worse here than on global routes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_corner_slacks
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $out/route_drc.rpt

set antenna_faults [check_antennas -report_file $out/route_antenna.rpt]
if {$antenna_faults} {
  error "$antenna_faults antenna violations after detailed routing"
}

# fill
# Plain fillers only: they carry nothing but the rails, so they cannot break spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement
check_supplies $supply_nets routed

report_figures
report_run_time
write_db $out/route.odb
