set flow $::env(FLOW_DIR)
source $flow/hydrus_bsr/settings.tcl
source $flow/common/place.tcl
