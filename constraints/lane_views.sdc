# Lane, timing views

# Leave scan_en free so that the views carry both the functional and the shift arcs
set core_period 9.411
set scan_case ""
set port_drivers 0
source [file join [file dirname [info script]] lane.sdc]
