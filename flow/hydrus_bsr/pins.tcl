# Each partition's AXI port enters on the die edge right above or below it,
# the channel ports on the east edge beside their slices, and APB, clocks,
# resets and test pins on the west edge at the spine.

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]

set regions {}
foreach name [concat $north_row $south_row] {
  set box [[$block findInst $name] getBBox]
  set edge [expr {$name in $north_row ? "top" : "bottom"}]
  set port [string range $name end end]
  dict set regions s${port}_axi_* [format "%s:%.3f-%.3f" $edge \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
}
foreach {edge from to patterns} $side_pins {
  foreach pattern $patterns {
    dict set regions $pattern [format "%s:%.3f-%.3f" $edge [expr {$from * $die_height}] [expr {$to * $die_height}]]
  }
}

set ports_by_region {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set matched {}
  dict for {pattern region} $regions {
    if {[string match $pattern $port]} {
      lappend matched $region
    }
  }
  if {[llength $matched] != 1} {
    error "port $port matches [llength $matched] pin regions"
  }
  dict lappend ports_by_region [lindex $matched 0] $port
}
dict for {region ports} $ports_by_region {
  set_io_pin_constraint -region $region -pin_names $ports
  puts "pins: [llength $ports] on $region"
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -corner_avoidance 2
