# Metal-only fix trial on the routed 2.1 top

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl

read_db $::env(INPUT)
source $flow_dir/common/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every cell's master and place, to show that none changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find one instance by its name, without the escapes of the netlist
proc find_cell {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no cell $name"
}

# Set bit 0 of the metal revision code
#
# The bit's net moves from its low tie to the spare high tie beside it, and
# the low tie is left with its output open.
set bit $::env(REVISION_BIT)
set low [find_cell [format "u_irq_ctrl.u_revision.g_bit\[%d\].u_low" $bit]]
set high [find_cell [format "spare_rev_%02d_tiehi" $bit]]
set bit_net [[$low findITerm L_LO] getNet]
$low setDoNotTouch 0
$high setDoNotTouch 0
$bit_net setDoNotTouch 0
[$low findITerm L_LO] disconnect
[$high findITerm L_HI] connect $bit_net
set changed [list $bit_net]
puts [format "metal fix: revision bit %d, net %s from %s to %s" $bit [$bit_net getName] [$low getName] [$high getName]]

# Put a spare buffer into a real net beside its island
#
# The net is the first, by name, of the register file's flop outputs. The
# spare buffer nearest its first load takes the net and drives that load
# through a new net.
set candidates {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "u_irq_ctrl.*" $name] || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
        continue
    }
    lappend candidates [list $name $net]
}
if {[llength $candidates] == 0} {
    error "no flop output of the register file drives a cell"
}
lassign [lindex [lsort -dictionary -index 0 $candidates] 0] driver_name net
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
}
set load [lindex [lsort -dictionary -index 0 $loads] 0 1]
lassign [[$load getInst] getLocation] lx ly
set buffer ""
foreach inst [$block getInsts] {
    if {![string match "spare_*_11_buf_4" [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $lx) + abs($by - $ly)}]
    if {$buffer eq "" || $distance < $nearest} {
        set buffer $inst
        set nearest $distance
    }
}
if {$buffer eq ""} {
    error "no spare buffer"
}
set old_input [[$buffer findITerm A] getNet]
$buffer setDoNotTouch 0
$old_input setDoNotTouch 0
[$buffer findITerm A] disconnect
$old_input setDoNotTouch 1
$load disconnect
[$buffer findITerm A] connect $net
set new_net [odb::dbNet_create $block "metal_fix_buffered"]
[$buffer findITerm X] connect $new_net
$load connect $new_net
lappend changed $net $new_net
puts [format "metal fix: %s of %s now through %s, %.1f um from the load" [$net getName] $driver_name [$buffer getName] \
    [expr {$nearest / double($dbu)}]]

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
puts "metal fix: detailed route, $violations violations"

# Check the antennas of the new wires, since a metal fix cannot add a diode
check_antennas -report_file [file rootname $::env(OUTPUT)]_antenna.rpt
set report [open [file rootname $::env(OUTPUT)]_antenna.rpt]
set antennas [regexp -all -line {^\s*Net:} [read $report]]
close $report
puts "metal fix: $antennas nets over an antenna ratio"

# Stop on any cell that was added, removed, resized or moved
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "metal fix: cell $name added"
        incr differences
        continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "metal fix: cell $name changed"
        incr differences
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    puts "metal fix: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
    incr differences
}
puts "metal fix: $differences cells added, removed, resized or moved"

set reports [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def ${reports}.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} ${reports}.v
if {$differences > 0 || $violations > 0 || $antennas > 0} {
    error "the fix is not metal-only and clean"
}
