set flow $::env(FLOW_DIR)
source $flow/hydrus_bsr/settings.tcl
set final_source eco
source $flow/common/final.tcl
