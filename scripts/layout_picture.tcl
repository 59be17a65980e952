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

# Highlight the cells named in a file, one a line, such as those an ECO added,
# over the cells alone
if {[info exists ::env(HIGHLIGHT)]} {
    foreach layer {Metal1 Metal2 Metal3} {
        lappend options -display_option [list "Layers/$layer" false]
    }
    set input [open $::env(HIGHLIGHT)]
    set names [split [string trim [read $input]] "\n"]
    close $input
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "layout picture: no cell $name to highlight"
        }
        gui::highlight_inst [$inst getName] 0
    }
    puts "layout picture: [llength $names] cells highlighted"
}

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
save_image -width $width {*}$options $::env(PNG)
puts "layout picture: wrote $::env(PNG)"
