# The mode's constraints at one corner as the timer holds them once read, so
# that a reader needs neither the sign-off installation nor the project's Tcl.
# Each port budget keeps its reference pin, the register whose clock arrival
# lies nearest the mean. That register differs from corner to corner, as in
# sign-off, which reads one corner a run, so each corner has its own file.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow/$level/settings.tcl
if {$mode eq "shift"} {
  set macro_libs [lmap lib $macro_libs { string map {hbsr_port_CORNER hbsr_port_shift_CORNER} $lib }]
}
source $flow/common/platform.tcl
source $flow/common/checks.tcl

read_db $::env(LAYOUT_DIR)/final.odb
read_spef $out/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

set name ${level}_${mode}_$corner
set written $out/$name.sdc.new
write_sdc -digits 4 $written

set channel [open $written]
set text [read $channel]
close $channel
file delete $written
# cells by name alone, since the integrator's library names may differ
regsub -all {get_lib_cells \{[^\}/]+/([^\}]+)\}} $text {get_lib_cells {*/\1}} text
regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text

foreach {pattern meaning} {
  {(?n)^\s*source\M} "a source command"
  {(?n)^\s*proc\M} "a proc"
  {(?n)^\s*set\s} "a Tcl variable"
  {(?n)^\s*(if|foreach|for|while)\M} "Tcl control flow"
} {
  if {[regexp $pattern $text]} {
    error "the written constraints hold $meaning"
  }
}
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "sdc: $mode at $corner, [llength [split $text \n]] lines, [llength $references] reference pins"

set channel [open $out/$name.sdc w]
puts $channel "# $level, mode $mode at $corner: written by flow/views/sdc.tcl from [file tail $::env(SDC)] on the final layout"
puts $channel "# times in ps, capacitance in fF"
puts -nonewline $channel $text
close $channel
report_run_time
