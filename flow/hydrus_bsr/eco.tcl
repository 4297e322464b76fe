set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
source $flow/hydrus_bsr/settings.tcl
source $flow/common/corners.tcl
source $flow/common/checks.tcl

read_db $out/route.odb
keep_port_buffers
set ::clock_tree_built 1
set_mode layout
read_sdc_strict $::env(SDC)
add_modes $other_modes
set_dont_use $dont_use
unset_dont_use $hold_cells
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
read_spef $out/eco_before.spef
report_corner_slacks

# cells before the repair, to tell moved from changed
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair
# Inputs into the partitions have about 30 ps between the top's and the
# partition's budgets, and hold buffers from the earlier stages take most of
# it. Setup repair may take such buffers out again; hold is then repaired anew.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# Unchanged cells stay where they are, so that only new and resized cells move
# and the routes of the rest are kept.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $out/eco_drc.rpt

set antenna_faults [check_antennas -report_file $out/eco_antenna.rpt]
if {$antenna_faults} {
  error "$antenna_faults antenna violations after the repair"
}

# fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies $supply_nets routed

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
report_checks -path_delay max -digits 1
report_corner_slacks
report_figures
report_run_time
write_db $out/eco.odb
