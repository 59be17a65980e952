# Lane, layout flow

# Leave scan_en free so that placement and repair see both the functional and the shift paths
set core_period 9.411
set scan_case ""
source [file join [file dirname [info script]] lane.sdc]
