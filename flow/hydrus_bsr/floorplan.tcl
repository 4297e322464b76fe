set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
source $flow/hydrus_bsr/settings.tcl
source $flow/common/platform.tcl
source $flow/common/checks.tcl

read_verilog $::env(NETLIST)
link_design hydrus_bsr
set block [ord::get_db_block]
set db [ord::get_db]

# outline from the partition's size
set micron [$block getDbUnitsPerMicron]
set partition [$db findMaster hbsr_port]
set width [expr {double([$partition getWidth]) / $micron}]
set height [expr {double([$partition getHeight]) / $micron}]
set x_grid $partition_x_grid
set first_x [expr {ceil($core_margin / $x_grid) * $x_grid}]
# one pitch for both channels, rounded down so that no channel is wider than the limit
set pitch [expr {floor(($width + $channel_width) / $x_grid + 1e-9) * $x_grid}]
set columns {}
foreach index {0 1 2} {
  lappend columns [expr {$first_x + $index * $pitch}]
}
set die_width [expr {ceil(([lindex $columns end] + $width + $east_column) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * ($edge_strip + $height) + $spine_height) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set south_y [expr {$core_margin + ceil($edge_strip / $row_height) * $row_height}]
set north_y [expr {$die_height - $core_margin - ceil(($edge_strip + $height) / $row_height) * $row_height}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, channels %.3f um, east column %.3f um" \
  $width $height $die_width $die_height [expr {$north_y - $south_y - $height}] \
  [expr {[lindex $columns 1] - [lindex $columns 0] - $width}] [expr {$die_width - [lindex $columns end] - $width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

source $flow/hydrus_bsr/partitions.tcl
check_macros

# row pieces no wider than a channel are dropped, so the channels keep no rows
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo \
  -row_min_width [expr {$channel_width + 1.0}]

source $flow/hydrus_bsr/pdn.tcl
source $flow/hydrus_bsr/pins.tcl

source $flow/common/scan_swap.tcl
global_connect

# constraints
read_sdc_strict $::env(SDC)
set_dont_use $dont_use
check_constraints $out/floorplan_check_setup.rpt {*/SI}

check_supplies $supply_nets floorplan
report_design_area
report_figures
write_db $out/floorplan.odb
report_run_time
