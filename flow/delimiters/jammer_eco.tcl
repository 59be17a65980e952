# Metal-only revision fix on the routed 2.1 top

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]

# Record every cell's master and place, to show that none changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find one cell by its name, without the netlist's escapes
proc find_cell {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no cell $name"
}

# Move each set bit of METAL from its low tie to the spare high tie beside it
#
# The low tie is left in place with its output open.
set changed {}
set used {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {!(($::env(REVISION_METAL) >> $bit) & 1)} {
        continue
    }
    set low [find_cell [format "u_irq_ctrl.u_revision.g_bit\[%d\].u_low" $bit]]
    set high [find_cell [format "spare_rev_%02d_tiehi" $bit]]
    if {[[$high findITerm L_HI] getNet] ne "NULL"} {
        error "spare [$high getName] is already in use"
    }
    set bit_net [[$low findITerm L_LO] getNet]
    $low setDoNotTouch 0
    $high setDoNotTouch 0
    $bit_net setDoNotTouch 0
    [$low findITerm L_LO] disconnect
    [$high findITerm L_HI] connect $bit_net
    lappend changed $bit_net
    lappend used [$high getName]
    puts [format "top fix: revision bit %d, net %s from %s to %s" $bit [$bit_net getName] [$low getName] [$high getName]]
}
if {[llength $changed] == 0} {
    error "REVISION_METAL sets no bit"
}

# List the spares taken into use, for the spare check
set handle [open $::env(USED) w]
foreach spare [lsort $used] {
    puts $handle $spare
}
close $handle

# Remove the wires of the changed nets and route them again
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc [file rootname $::env(OUTPUT)]_drc.rpt
set report [open [file rootname $::env(OUTPUT)]_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "top fix: detailed route, $violations violations"

# Check the antennas of the new wires
check_antennas -report_file [file rootname $::env(OUTPUT)]_antenna.rpt
set report [open [file rootname $::env(OUTPUT)]_antenna.rpt]
set antennas [regexp -all -line {^\s*Net:} [read $report]]
close $report
puts "top fix: $antennas nets over an antenna ratio"

# Stop on any cell that was added, removed, resized or moved
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "top fix: cell $name added"
        incr differences
        continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "top fix: cell $name changed"
        incr differences
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    puts "top fix: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
    incr differences
}
puts "top fix: $differences cells added, removed, resized or moved"

set reports [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def ${reports}.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} ${reports}.v
if {$differences > 0 || $violations > 0 || $antennas > 0} {
    error "the fix is not metal-only and clean"
}
