set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
source $flow/hbsr_port/settings.tcl
source $flow/common/platform.tcl
source $flow/common/checks.tcl

read_verilog $::env(NETLIST)
link_design hbsr_port
set block [ord::get_db_block]
set db [ord::get_db]

# outline from the netlist's area
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} [$master getName] -> cell flavor]
      && [dict exists $scan_flop_map $cell]} {
    set scan_master [$db findMaster [dict get $scan_flop_map $cell]$flavor]
    set scan_area [expr {$scan_area + double([$scan_master getWidth] - [$master getWidth])
                         * [$master getHeight] / $micron / $micron}]
  }
}
set placed_area [expr {($cell_area + $scan_area) * $placement_growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 (scan %+.1f), macros %.1f um2, growth %.2f, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $scan_area $macro_area $placement_growth $core_width $core_height $die_width $die_height]

# the frozen outline replaces the computed one
if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "outline: frozen die %.3f x %.3f um, estimated utilization %.1f%%" \
    $die_width $die_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

source $flow/hbsr_port/macros.tcl
check_macros

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

source $flow/hbsr_port/pdn.tcl
source $flow/hbsr_port/pins.tcl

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
