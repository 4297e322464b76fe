# read alone, as in layout: functional timing with scan_en left free
if {![info exists sdc_mode]} {
  set sdc_mode layout
}
if {$sdc_mode ni {func shift layout}} {
  error "sdc_mode is func, shift or layout, not $sdc_mode"
}

set noc_period [expr {$sdc_mode eq "shift" ? 10000 : 943}]
set pclk_period 10000

# clocks
create_clock -name noc_clk -period $noc_period [get_ports noc_clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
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
  # shift: scan chains enabled, and the tester drives both resets through the synchronizer bypass
  set_case_analysis 1 [get_ports scan_en]
  # test_mode bypasses the reset synchronizers in shift
  set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "layout"} {
  # layout: scan_en stays free, so that the scan paths get their hold repair at the functional clock
  set_case_analysis 0 [get_ports test_mode]
} else {
  # functional: scan multiplexers and clock gate test enables off
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is held low in functional operation, so both resets come through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
}

# drive and load
set initiator_in [get_ports -filter "direction == input" s?_axi_*]
set initiator_out [get_ports -filter "direction == output" s?_axi_*]
set channel_in [get_ports -filter "direction == input" m?_axi_*]
set channel_out [get_ports -filter "direction == output" m?_axi_*]
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
# views are written with sdc_no_drivers set, since a timing model would count the driver into every arc
if {![info exists sdc_no_drivers] || !$sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $initiator_in
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $channel_in
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $apb_in
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {noc_clk pclk noc_rst_n presetn scan_en test_mode scan_in*}]
}
set_load 10 $initiator_out
set_load 5 $channel_out
set_load 5 $apb_out
set_load 5 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set noc [at_mean_arrival noc_clk]
set apb_clock [at_mean_arrival pclk]

# initiator ports, across the die
set_input_delay {*}$noc -max 470 $initiator_in
set_input_delay {*}$noc -min 0 $initiator_in
set_output_delay {*}$noc -max 470 $initiator_out
set_output_delay {*}$noc -min 0 $initiator_out

# channel ports, at the east edge beside the controllers
set_input_delay {*}$noc -max 375 $channel_in
set_input_delay {*}$noc -min 0 $channel_in
set_output_delay {*}$noc -max 375 $channel_out
set_output_delay {*}$noc -min 0 $channel_out

# register port
set_input_delay {*}$apb_clock -max 5000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 5000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# crossings
# noc_clk and pclk are asynchronous. Every value crosses in a request and acknowledge handshake that holds it
# stable until the far side has synchronized the request, so the paths get a bound of one noc_clk period to keep
# the bits of a word within the synchronizer's latency, and hold between the clocks has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks pclk]
# asynchronous crossing, as above
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks pclk]
# asynchronous crossing, as above
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks noc_clk]
# asynchronous crossing, as above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks noc_clk]

# scan, chain 3 on pclk, chains 0 to 2 and 28 to 30 of the top and the partitions' 4 to 27 on noc_clk
# the tester's 2 ns in shift; in the other modes the pins carry no data, and the partitions' chains keep the rest
# of the period for the top's wiring and their own budget
set scan_budget [expr {$sdc_mode eq "shift" ? 2000 : 100}]
set noc_scan_in {}
set noc_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  if {$chain != 3} {
    lappend noc_scan_in "scan_in\[$chain\]"
    lappend noc_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$noc -max $scan_budget [get_ports $noc_scan_in]
set_input_delay {*}$noc -min 0 [get_ports $noc_scan_in]
set_output_delay {*}$noc -max $scan_budget [get_ports $noc_scan_out]
set_output_delay {*}$noc -min 0 [get_ports $noc_scan_out]
set_input_delay {*}$apb_clock -max $scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_clock -max $scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[3]}]
if {$sdc_mode eq "layout"} {
  set_input_delay {*}$noc -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$noc -min 0 [get_ports scan_en]
}

# resets
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$noc -max $scan_budget [get_ports noc_rst_n]
  set_input_delay {*}$noc -min 0 [get_ports noc_rst_n]
  set_input_delay {*}$apb_clock -max $scan_budget [get_ports presetn]
  set_input_delay {*}$apb_clock -min 0 [get_ports presetn]
  # test_mode bypasses only the reset synchronizers, so presetn still reaches the noc_clk synchronizer that holds
  # off configuration requests, asynchronously, as in func
  set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks noc_clk]
  # asynchronous pin into a synchronizer, as above
  set_false_path -hold -from [get_ports presetn] -to [get_clocks noc_clk]
} else {
  set_input_delay -clock noc_clk 0 [get_ports noc_rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]
  # noc_rst_n is asynchronous and reaches only the first stages of the spine's and the partitions' reset
  # synchronizers. One noc_clk period from the pin to every first stage keeps their releases within one cycle
  # of each other. The bound replaces the setup check of the zero input delay above, which only keeps the pin
  # constrained and is set against the clock's source, since a reference pin would add the tree's latency to
  # the bound. Hold has no meaning here.
  set_max_delay 943 -ignore_clock_latency -from [get_ports noc_rst_n]
  # asynchronous reset pin, as above
  set_false_path -hold -from [get_ports noc_rst_n]
  # presetn is asynchronous and reaches only first stages: the pclk reset synchronizer's, and the noc_clk
  # synchronizer's that holds off configuration requests. One pclk period bounds both.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
  # asynchronous reset pin, as above
  set_false_path -hold -from [get_ports presetn]
}
