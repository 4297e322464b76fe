# The abstract blocks every layer of the partition, M1 to M6, over its whole
# outline, so that the top routes across it on M7 alone.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
source $flow/hbsr_port/settings.tcl
source $flow/common/platform.tcl

read_db $out/final.odb
file mkdir $out/final
write_abstract_lef -bloat_occupied_layers $out/final/hbsr_port.lef
