# Writes run down the west half and reads up the east half, so each interface
# gets the stretch of edge above or below its own half. Every port must fall in
# exactly one stretch. The clock enters at the middle of the south edge.

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]

set regions {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $port eq $clock_port} {
    continue
  }
  set matched {}
  foreach {edge from to patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend matched [format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]]
        break
      }
    }
  }
  if {[llength $matched] != 1} {
    error "port $port matches [llength $matched] pin regions"
  }
  dict lappend regions [lindex $matched 0] $port
}
dict for {region ports} $regions {
  set_io_pin_constraint -region $region -pin_names $ports
  puts "pins: [llength $ports] on $region"
}

place_pin -pin_name $clock_port -layer [lindex $pin_layers end] \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers $pin_layers \
  -exclude left:* -exclude right:* -corner_avoidance 2
