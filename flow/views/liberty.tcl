# One corner a session: with several loaded, the fast model can take the slow
# corner's clock-to-output and hide hold misses at the level above.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow/$level/settings.tcl
source $flow/common/checks.tcl
source $flow/views/flat.tcl

# the partitions flat, with their netlists and sign-off parasitics
set partition_views [expr {$level eq "hbsr_port" ? "" : $::env(PARTITION_DIR)}]
set partitions [read_flat_level $level $corner $out $partition_views]

# The model is written without set_driving_cell, since the driver's delay
# can be counted into every arc, the clock pin's included.
set ::sdc_mode $mode
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
unset ::sdc_mode ::sdc_no_drivers

report_clock_skew
report_wns -digits 1
report_worst_slack -min -digits 1

set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name $level $out/$name.lib

# mean arrival of each clock at its registers, which the level above balances to
set channel [open $out/$name.clocks w]
foreach clock [all_clocks] {
  set mean [level_mean_arrival [get_name $clock] $partitions]
  puts $channel [format "%s %.1f" [get_name $clock] $mean]
  puts [format "figures: %s mean clock arrival %.1f ps at %s in %s" [get_name $clock] $mean $corner $mode]
}
close $channel
report_run_time
