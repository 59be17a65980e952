# Liberty view against the routed layout

source [file join [file dirname [info script]] common.tcl]
source flow/common/timing_libs.tcl
source flow/common/settings.tcl

# Build a wrapper with the level's own ports around one instance of the view
set level $::env(LEVEL)
set stream [open [need $::env(NETLIST)]]
set netlist [read $stream]
close $stream
if {![regexp "(?:^|\n)module $level \\((\[^;\]*)\\);(.*?)\n *(wire|endmodule)" $netlist -> port_list body]} {
    fail "no module $level in $::env(NETLIST)"
}
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;} $body]
set names [lmap name [split $port_list ,] {string trim $name}]
set wrapper $::env(WORK_DIR)/${level}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${level}_wrapper ([join $names {, }]);"
foreach line $declarations {
    puts $stream "  [string trim $line]"
}
puts $stream "  $level u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream

# Read the view and link the wrapper
if {[catch {read_liberty [need $::env(VIEW)]} message]} {
    fail "view [file tail $::env(VIEW)]: $message"
}
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} {
    fail "[file tail $::env(VIEW)] holds no cell $level"
}
if {[catch {read_verilog $wrapper} message] || [catch {link_design ${level}_wrapper} message]} {
    fail "view [file tail $::env(VIEW)] does not fit the netlist's ports: $message"
}
set pins [llength [get_pins u_view/*]]
set arcs [llength [get_timing_edges -of_objects [get_cells u_view]]]
puts "handoff: view [file tail $::env(VIEW)]: cell $level, $pins pins, $arcs arc sets"
if {$pins != [llength [get_ports *]]} {
    fail "the view has $pins pins for [llength [get_ports *]] ports"
}

# Time the view with the constraints of the layout's session and compare
read_sdc [need $::env(SDC)]
set failures [compare_slacks "[file tail $::env(VIEW)] against the layout" \
    [read_slacks $::env(SLACKS)] [port_slacks] $::env(SHARE)]
if {$failures} {
    fail "$failures port arcs of [file tail $::env(VIEW)] differ from the layout"
}
puts "handoff: PASS [file tail $::env(VIEW)]"
