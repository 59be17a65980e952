# Timing across the lane and the top

set view $::env(VIEW)
set mode $::env(MODE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram [expr {[info exists ::env(SRAM)] ? $::env(SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
# The kit characterizes the SRAM's fast corner at -55 C, not -40 C
set sram_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
set lane_names {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {message} {
    puts "flat: FAIL $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read both corners' views, cells first since the first library sets the units
define_corners {*}[dict keys $corner_names]
dict for {corner name} $corner_names {
    read_liberty -corner $corner [need $platform_dir/lib/sg13g2_stdcell_$name.lib]
    read_liberty -corner $corner [need $platform_dir/lib/${sram}_[dict get $sram_names $corner].lib]
    if {$view eq "jammer"} {
        read_liberty -corner $corner [need $::env(LANE_VIEWS)/lane_$name.lib]
    }
}

# Read the netlists, each lane by its instance below the top
switch $view {
    flat {
        read_verilog [need $::env(TOP_NETLIST)]
        read_verilog [need $::env(LANE_NETLIST)]
        link_design jammer
        set top jammer
    }
    jammer {
        read_verilog [need $::env(TOP_NETLIST)]
        link_design jammer
        set top jammer
    }
    lane {
        read_verilog [need $::env(LANE_NETLIST)]
        link_design lane
        set top lane
    }
    default {
        fail "no view $view"
    }
}
puts "flat: $view, mode $mode, [llength [get_cells -hierarchical *]] instances, wires $::env(WIRES)"

# Read the parasitics of each corner, the lane's once for every lane instance
dict for {corner name} $corner_names {
    set suffix [string toupper $corner]
    if {$view ne "lane"} {
        read_spef -corner $corner [need $::env(TOP_SPEF_$suffix)]
    }
    if {$view eq "flat"} {
        foreach lane $lane_names {
            read_spef -corner $corner -path $lane [need $::env(LANE_SPEF_$suffix)]
        }
    }
    if {$view eq "lane"} {
        read_spef -corner $corner [need $::env(LANE_SPEF_$suffix)]
    }
}

# Read the level's constraints of the mode, the top's for the flat run
#
# With a clock tree, the port delays count from the mean clock arrival, which
# the constraints take only when they know that the tree is built.
set sdc [need [expr {$top eq "lane" ? $::env(LANE_SDC) : $::env(TOP_SDC)}]]
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Report the worst slack of each side at each corner
set result {}
foreach corner [dict keys $corner_names] {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    lappend result [list $view $mode $corner $setup $hold]
    puts [format "flat: %-6s %-5s %-4s setup %8.3f ns, hold %8.3f ns" $view $mode $corner $setup $hold]
}

# Keep the worst paths and the figures for the comparison
set out_dir $::env(OUT_DIR)
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/${view}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out_dir/${view}_${mode}_hold.rpt
report_checks -path_delay max > $out_dir/${view}_${mode}_setup_path.rpt
set stream [open $out_dir/${view}_${mode}.txt w]
foreach line $result {
    puts $stream $line
}
close $stream

# Set the flat slack beside each level's own and fail on a negative one
if {$view ne "flat"} {
    exit 0
}
set failures 0
foreach level {lane jammer} {
    set path $out_dir/${level}_${mode}.txt
    if {![file readable $path]} {
        fail "no figures of the $level level in $path"
    }
    set stream [open $path]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line - - corner setup hold
        set level_setup($level,$corner) $setup
        set level_hold($level,$corner) $hold
    }
    close $stream
}
puts [format "flat: %-5s %-4s %-5s %9s %9s %9s" mode corner side lane jammer flat]
foreach entry $result {
    lassign $entry - - corner setup hold
    foreach side {setup hold} flat_slack [list $setup $hold] {
        upvar 0 level_$side figures
        puts [format "flat: %-5s %-4s %-5s %9.3f %9.3f %9.3f" $mode $corner $side \
            $figures(lane,$corner) $figures(jammer,$corner) $flat_slack]
        if {$flat_slack < 0} {
            incr failures
        }
    }
}
if {$::env(WIRES) ne "extracted"} {
    puts "flat: note: wires are estimated from the placement, not extracted, and clocks are $::env(CLOCKS)"
}
if {$failures} {
    fail "$failures negative slacks in mode $mode"
}
puts "flat: PASS mode $mode"
