# Kit views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read layouts
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
    read_lef $lef
}

source [file dirname [info script]]/timing_libs.tcl
