# Lane functional ECO

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/timing_libs.tcl
source $flow_dir/common/settings.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/lane/eco_edit.tcl

read_db $::env(INPUT)
source $flow_dir/common/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Time the released lane with its own SPEF files
read_corner_spefs $::env(SPEF_PREFIX)
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corners "eco before"

# Record the released cells and nets
lassign [snapshot] start_cells start_nets
write_snapshot $::env(START) $start_cells $start_nets

# Take out the fill and open an incremental route on the global route stage's layers
remove_fillers
set_routing_layers -signal Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -start_incremental

# Read the edits
set edits {}
set pending_clocks {}
set input [open $::env(PATCH)]
foreach line [split [read $input] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend edits $line
    }
}
close $input

# Create the new cells and registers
set new_cells {}
set new_registers {}
foreach edit $edits {
    switch -- [lindex $edit 0] {
        add_cell {
            lassign $edit - name master
            lappend new_cells [create_cell $name $master]
        }
        add_register {
            lassign $edit - name master
            set scan_master [scan_master_name $master]
            if {$scan_master eq ""} {
                error "no scan flop for $master of $name"
            }
            set inst [create_cell $name $scan_master]
            lappend new_cells $inst
            lappend new_registers $inst
        }
    }
}

# Place each new cell at the middle of the pins that it will connect
estimate_locations $edits

# Make the connections, each to the nearest copy of its net with room under the fanout limit
set cut_nets {}
foreach edit $edits {
    switch -- [lindex $edit 0] {
        connect {
            lassign $edit - name pin reference
            set inst [$block findInst $name]
            set net [reference_net $reference [inst_center $inst]]
            [$inst findITerm $pin] connect $net
        }
        rewire {
            lassign $edit - name pin reference
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no register $name in the routed lane"
            }
            set iterm [$inst findITerm $pin]
            lappend cut_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect [reference_net $reference [inst_center $inst]]
            puts "lane eco: $name/$pin takes its new cone"
        }
        rewire_port {
            lassign $edit - port reference
            set buffer [output_buffer $port]
            set iterm [$buffer findITerm A]
            lappend cut_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect [reference_net $reference [inst_center $buffer]]
            puts "lane eco: port $port takes its new cone through [$buffer getName]"
        }
        clock {
            lappend pending_clocks [lrange $edit 1 2]
        }
    }
}

# Stitch each new register into the chain after its nearest neighbour
set scan_enable [follow_buffers [[$block findBTerm scan_en] getNet]]
foreach inst $new_registers {
    [$inst findITerm SCE] connect [nearest_with_room $scan_enable [inst_center $inst]]
    insert_in_chain $inst
}

# Remove the registers that the patch drops, closing the chain around each
set removed_registers {}
foreach edit $edits {
    if {[lindex $edit 0] eq "remove_register"} {
        set name [lindex $edit 1]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no register $name in the routed lane"
        }
        remove_from_chain $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend cut_nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        lappend removed_registers $name
        puts "lane eco: removed register $name"
    }
}

# Sweep the gates left driving nothing
set swept [sweep_dead_logic $cut_nets]
puts "lane eco: [llength $new_cells] cells added by the patch, [llength $removed_registers] registers removed, $swept dead cells swept"
global_connect

# Place the new cells among the fixed released ones and route them globally
place_new_cells $start_cells

# Clock each new register from a leaf beside the place that it took
foreach pending $pending_clocks {
    lassign $pending name reference
    set inst [$block findInst $name]
    [$inst findITerm CLK] connect [clock_leaf $reference [inst_center $inst]]
}
legalize_new_cells $start_cells
puts "lane eco: [llength [moved_released $start_cells]] released cells moved by placement"
set rerouted [clear_changed_wires $start_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "eco patched"

# Repair the new logic on its global routes
lassign [snapshot] - patched_nets
global_route -start_incremental
repair_new_logic $start_cells $start_nets
puts "lane eco: [llength [moved_released $start_cells]] released cells moved after repair"
lappend rerouted {*}[clear_changed_wires $patched_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "eco repaired"

set rerouted [lsort -unique $rerouted]
write_lines [file rootname $::env(OUTPUT)]_rerouted.txt $rerouted
puts "lane eco: [llength $rerouted] nets to route again"
write_db $::env(OUTPUT)
