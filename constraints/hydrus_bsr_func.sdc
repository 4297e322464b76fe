set sdc_mode func
source [file join [file dirname [info script]] hydrus_bsr.sdc]
unset sdc_mode
