# Layout picture

# Read the kit, the macros and the placed level, as DEF
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
    read_lef $lef
}
puts "layout picture: reading $::env(DEF)"
read_def $::env(DEF)

# Draw cells and macros, without the grid and routing that would hide them
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Layers/Metal4" false
    "Layers/Metal5" false
    "Layers/TopMetal1" false
    "Layers/TopMetal2" false
    "Instances/Physical/Fill cell" false
    "Misc/Instances/Pins" false
} {
    lappend options -display_option [list $control $value]
}

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
save_image -width $width {*}$options $::env(PNG)
puts "layout picture: wrote $::env(PNG)"
