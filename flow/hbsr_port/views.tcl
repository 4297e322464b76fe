# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output, which hides hold at the top.

set flow $::env(FLOW_DIR)
set out $::env(OUT_DIR)
set corner $::env(CORNER)
source $flow/hbsr_port/settings.tcl
source $flow/common/platform.tcl
source $flow/common/checks.tcl

read_db $out/placed.odb
read_sdc_strict $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name hbsr_port_$corner -cell_name hbsr_port $out/hbsr_port_$corner.lib
