# Jammer, functional mode

set core_period 9.411
set apb_period 20.0
set scan_case 0
source [file join [file dirname [info script]] jammer.sdc]
