set flow $::env(FLOW_DIR)
source $flow/hbsr_port/settings.tcl
source $flow/common/grt.tcl
