# Lane utilization

# The frozen netlist, with every flip-flop counted as its scan version, must
# fill 58% of the lane's core within half a point. The placed and routed
# figures are printed beside it and have no limit.
set target 58.0
set tolerance 0.5

proc fail {message} {
    puts "utilization: FAIL $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# Read the views and the netlist
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/common/kit.tcl
source flow/common/scan.tcl
read_verilog [need $::env(NETLIST)]
link_design lane
set db [ord::get_db]
set block [ord::get_db_block]
puts "utilization: netlist $::env(NETLIST), core of $::env(PLACED_DEF)"

# Read a DEF's text, which holds another design than the netlist's
proc def_text {path} {
    set stream [open [need $path]]
    set text [read $stream]
    close $stream
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
        fail "no distance units in $path"
    }
    return [list $units $text]
}

# Take the core area from the rows of a DEF
proc core_area {path} {
    lassign [def_text $path] units text
    set area 0.0
    foreach {- site count height} [regexp -all -inline -line {^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)} $text] {
        set found ""
        foreach lib [$::db getLibs] {
            if {[set found [$lib findSite $site]] ne "NULL"} {
                break
            }
        }
        if {$found eq "" || $found eq "NULL"} {
            fail "unknown site $site in $path"
        }
        set area [expr {$area + double($count) * $height * [$found getWidth] * [$found getHeight]}]
    }
    if {$area <= 0} {
        fail "no rows in $path"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# Add up the logic cells of a laid-out lane, fill and decap aside
proc layout_area {path} {
    lassign [def_text $path] units text
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        fail "no COMPONENTS section in $path"
    }
    set body [string range $text $start $end]
    if {![regexp {^\nCOMPONENTS (\d+) ;} $body -> declared]} {
        fail "no component count in $path"
    }
    set found 0
    set area 0.0
    foreach {- name master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $body] {
        incr found
        if {[regexp {_(fill|decap)} $master]} {
            continue
        }
        set cell [$::db findMaster $master]
        if {$cell eq "NULL"} {
            fail "unknown cell $master of $name in $path"
        }
        set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
    }
    if {$found != $declared} {
        fail "read $found of $declared components in $path"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# Add up the netlist's cells with scan flops
set core [core_area $::env(PLACED_DEF)]
set cells [llength [$block getInsts]]
if {$cells == 0} {
    fail "no cells in $::env(NETLIST)"
}
set cell_area [scan_swapped_area]
set percent [expr {100.0 * $cell_area / $core}]
puts [format "utilization: %d cells, %.0f um2 with scan flops, %.0f um2 of core" $cells $cell_area $core]

# Print the laid-out figures
foreach {stage variable} {placed PLACED_DEF routed ROUTED_DEF} {
    if {![info exists ::env($variable)]} {
        puts "utilization: no $stage lane given"
        continue
    }
    set area [layout_area $::env($variable)]
    puts [format "utilization: %s lane %.0f um2 of cells, %.2f%% of the core (no limit)" \
        $stage $area [expr {100.0 * $area / $core}]]
}

# Compare the netlist with the target
puts [format "utilization: frozen netlist %.2f%% against %.1f%% +/- %.1f" $percent $target $tolerance]
if {abs($percent - $target) > $tolerance} {
    fail [format "%.2f%% lies more than %.1f points from %.1f%%" $percent $tolerance $target]
}
puts "utilization: PASS"
