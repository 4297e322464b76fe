# read alone, as in layout: functional timing with scan_en left free
if {![info exists sdc_mode]} {
  set sdc_mode layout
}
if {$sdc_mode ni {func shift layout}} {
  error "sdc_mode is func, shift or layout, not $sdc_mode"
}

set noc_period [expr {$sdc_mode eq "shift" ? 10000 : 943}]

# clock
create_clock -name noc_clk -period $noc_period [get_ports noc_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so its own arcs get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# mode
if {$sdc_mode eq "shift"} {
  # shift: scan chains enabled, and the tester drives reset through the synchronizer bypass
  set_case_analysis 1 [get_ports scan_en]
  # test_mode bypasses the reset synchronizer in shift
  set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "layout"} {
  # layout: scan_en stays free, so that the scan paths get their hold repair at the functional clock
  set_case_analysis 0 [get_ports test_mode]
} else {
  # functional: scan multiplexers and clock gate test enables off
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is held low in functional operation, so reset comes through the synchronizer
  set_case_analysis 0 [get_ports test_mode]
}

# drive and load
# views are written with sdc_no_drivers set, since a timing model would count the driver into every arc
if {![info exists sdc_no_drivers] || !$sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set noc [at_mean_arrival noc_clk]

# axi port, from the top's port buffer in the edge strip
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$noc -max 505 $axi_in
set_input_delay {*}$noc -min 0 $axi_in
set_output_delay {*}$noc -max 505 $axi_out
set_output_delay {*}$noc -min 0 $axi_out

# spine, configuration and status, from and to the spine's registers
set spine_in [get_ports -filter "direction == input" {spn_* cfg_*}]
set spine_out [get_ports -filter "direction == output" {spn_* sts_*}]
set_input_delay {*}$noc -max 450 $spine_in
# The top's spine registers launch these, and their clock to output at the fast corner is 29 ps at the least,
# 27.6 ps with the 5% derate. The top's registers may stand up to 15 ps ahead of the partition's mean, so 12 ps stay.
set_input_delay {*}$noc -min 12 $spine_in
set_output_delay {*}$noc -max 450 $spine_out
set_output_delay {*}$noc -min 0 $spine_out

# scan, from and to the top's pins over the top's wiring
# in shift the tester's 2 ns come first, in the other modes the pins are budgeted like the spine's
set scan_budget [expr {$sdc_mode eq "shift" ? 2500 : 450}]
set_input_delay {*}$noc -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$noc -min 0 [get_ports scan_in*]
set_output_delay {*}$noc -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$noc -min 0 [get_ports scan_out*]
if {$sdc_mode eq "layout"} {
  set_input_delay {*}$noc -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$noc -min 0 [get_ports scan_en]
}

# reset
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$noc -max $scan_budget [get_ports noc_rst_n]
  set_input_delay {*}$noc -min 0 [get_ports noc_rst_n]
} else {
  set_input_delay -clock noc_clk 0 [get_ports noc_rst_n]
  # noc_rst_n is asynchronous and reaches only the first stage of the reset synchronizer. The bound keeps its
  # share of the one-period release skew that the top allows between synchronizers, and replaces the setup
  # check of the zero input delay above, which only keeps the pin constrained and is set against the clock's
  # source, since a reference pin would add the tree's latency to the bound. Hold has no meaning here.
  set_max_delay 300 -ignore_clock_latency -from [get_ports noc_rst_n]
  # asynchronous reset pin, as above
  set_false_path -hold -from [get_ports noc_rst_n]
}
