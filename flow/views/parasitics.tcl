# The kit has one set of extraction rules, so every corner's SPEF carries the
# same extraction, written once a corner under the corner's name.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set level $::env(LEVEL)
source $flow/$level/settings.tcl
source $flow/common/platform.tcl

read_db $::env(LAYOUT_DIR)/final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach name $::env(CORNERS) {
  write_spef $out/${level}_$name.spef
}
