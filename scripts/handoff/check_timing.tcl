# Read back the netlist, parasitics and constraints

source [file join [file dirname [info script]] common.tcl]
source flow/common/timing_libs.tcl
source flow/common/settings.tcl

# Read and link the routed netlist by its views alone
if {[catch {read_verilog [need $::env(NETLIST)]} message] || [catch {link_design $::env(LEVEL)} message]} {
    fail "netlist [file tail $::env(NETLIST)]: $message"
}
set instances [get_cells -hierarchical *]
set missing 0
set scan_flops 0
foreach instance $instances {
    if {[catch {get_property $instance liberty_cell} cell] || $cell in {"" NULL}} {
        incr missing
        if {$missing <= 5} {
            puts "handoff: no timing view for [get_full_name $instance] ([get_property $instance ref_name])"
        }
    } elseif {[string match "sg13g2_sdf*" [get_name $cell]]} {
        incr scan_flops
    }
}
puts "handoff: netlist [file tail $::env(NETLIST)]: [llength $instances] instances, $scan_flops scan flops, [llength [get_ports *]] ports, $missing without a view"
if {$missing} {
    fail "$missing instances have no timing view"
}

# Read the parasitics and count the nets left without them
if {[catch {read_spef [need $::env(SPEF)]} message]} {
    fail "parasitics [file tail $::env(SPEF)]: $message"
}
check_annotation "parasitics [file tail $::env(SPEF)]"

# Read the resolved constraints and write them as the timer holds them
#
# Chip integration has no sign-off installation, so neither file may source
# another or call its helper.
set stream [open [need $::env(SDC)]]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s} $text] || [string first /opt/signoff $text] >= 0} {
    fail "[file tail $::env(SDC)] sources another file"
}
if {[catch {read_sdc [need $::env(SDC)]} message]} {
    fail "constraints [file tail $::env(SDC)]: $message"
}
write_sdc -digits 6 $::env(OUTPUT)
set stream [open $::env(OUTPUT)]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s} $text]} {
    fail "[file tail $::env(OUTPUT)] sources another file"
}
foreach word {-reference_pin at_mean_arrival mean_clock_arrival /opt/signoff} {
    if {[string first $word $text] >= 0} {
        fail "[file tail $::env(OUTPUT)] still holds '$word'"
    }
}
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
puts "handoff: constraints [file tail $::env(OUTPUT)]: clocks [join $clocks {, }], [regexp -all -line {^set_input_delay} $text] input and [regexp -all -line {^set_output_delay} $text] output delays"

# Compare the port slacks with those of the sign-off constraints on the database
set failures [compare_slacks "[file tail $::env(OUTPUT)] against the sign-off constraints" \
    [read_slacks $::env(SLACKS)] [port_slacks] $::env(SHARE)]
if {$failures} {
    fail "$failures port slacks differ"
}
puts "handoff: PASS [file tail $::env(OUTPUT)]"
