# Lane, scan shift

set core_period 40.0
set scan_case 1
source [file join [file dirname [info script]] lane.sdc]
