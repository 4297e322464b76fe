# Every layer in use is blocked over the whole outline, so the level above
# routes across it only on the layers that the level leaves free.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set level $::env(LEVEL)
source $flow/$level/settings.tcl
source $flow/common/platform.tcl

read_db $::env(LAYOUT_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $out/$level.lef
