# Lane, functional mode

set core_period 9.411
set scan_case 0
source [file join [file dirname [info script]] lane.sdc]
