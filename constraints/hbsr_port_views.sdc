set sdc_mode func
set sdc_no_drivers 1
source [file join [file dirname [info script]] hbsr_port.sdc]
unset sdc_mode sdc_no_drivers
