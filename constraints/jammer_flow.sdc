# Jammer, layout flow

# Leave scan_en and scan_mode free so that placement and repair see both the functional and the shift paths
set core_period 9.411
set apb_period 20.0
set scan_case ""
source [file join [file dirname [info script]] jammer.sdc]
