set sdc_mode func
source [file join [file dirname [info script]] hbsr_port.sdc]
unset sdc_mode
