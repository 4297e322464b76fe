set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner, macros last
read_liberty $env(SYNTH_LIBS)

# flops map to DFFHQN, which the scan step swaps for SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_L}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register enables
set_clock_gating -cells ICGx1_ASAP7_75t_L

# hierarchy kept for counts by unit, optimised across
set_keep_hierarchy -all -across

# hardened blocks stay instances
foreach box $env(SYNTH_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_FILES)
link_design

# units at the top of the level
set units {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  dict set units [get_full_name $cell] [get_property $cell ref_name]
}

# instantiated clock gates and reset bypass selects stay as written
set gates [get_cells -quiet -hierarchical u_icg]
puts "instantiated clock gates: [lmap cell $gates {get_full_name $cell}]"
set_dont_touch $gates
set bypasses [get_cells -quiet -hierarchical u_bypass]
puts "instantiated reset bypass selects: [lmap cell $bypasses {get_full_name $cell}]"
set_dont_touch $bypasses

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# aim 5% past the layout's late derate, as room for what placement and the tree cost
set_timing_derate -late 1.10 -cell_delay

# port budgets count from the registers' mean clock arrival, so the tree is counted only behind clock gates
set_clock_latency 1 [all_clocks]

synthesize -stages $out/hints
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_netlist -flat -paths $out/synth.v

# counts by unit
set names [lsort [concat [dict keys $units] (own)]]
foreach unit $names {
  foreach key {cells registers gates macros blocks area} { set count($unit,$key) 0 }
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(own)"}]
  set type [get_property $cell ref_name]
  if {$type in $env(SYNTH_BOXES)} {
    incr count($unit,blocks)
    continue
  }
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $type]} { incr count($unit,registers) }
  if {[regexp {^ICG} $type]} { incr count($unit,gates) }
  if {[get_property $cell is_macro]} { incr count($unit,macros) }
}
set row "%-14s %-16s %8s %9s %11s %6s %6s %10s"
set file [open $out/cells_by_unit.txt w]
puts $file [format $row unit module cells registers clock_gates macros blocks area_um2]
foreach key {cells registers gates macros blocks area} { set count(total,$key) 0 }
foreach unit $names {
  set module [expr {[dict exists $units $unit] ? [dict get $units $unit] : $top}]
  set values {}
  foreach key {cells registers gates macros blocks area} {
    lappend values $count($unit,$key)
    set count(total,$key) [expr {$count(total,$key) + $count($unit,$key)}]
  }
  puts $file [format $row $unit $module {*}[lreplace $values end end [format %.2f [lindex $values end]]]]
}
set values {}
foreach key {cells registers gates macros blocks area} { lappend values $count(total,$key) }
puts $file [format $row total "" {*}[lreplace $values end end [format %.2f [lindex $values end]]]]
close $file
