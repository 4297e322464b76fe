set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set level $::env(LEVEL)
source $flow/$level/settings.tcl
source $flow/common/platform.tcl

read_db $::env(LAYOUT_DIR)/final.odb

# physical-only cells: fill, decap, taps and end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                              ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
puts "netlist: $removed physical-only instances of [llength $physical] masters ([join $physical {, }])"

write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_physical.v
