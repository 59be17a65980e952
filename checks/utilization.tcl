# Lane utilization

# The lane outline is set at RTL freeze from the placed cell area at 58%. Hold
# the placed lane within 3 points of it: above 61% the router and later
# repair run short of room, and below 55% the outline, and with it the top's
# floorplan, is larger than the design needs and must be derived again.
set target 58.0
set lowest 55.0
set highest 61.0

# Read the views and the placed lane
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/common/kit.tcl
if {![file readable $::env(DEF)]} {
    puts "utilization: FAIL cannot read $::env(DEF)"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "utilization: [$block getName] from $::env(DEF)"

# Sum the area of placed logic cells, leaving out fill and decap cells
set cell_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[regexp {_(fill|decap)} [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

# Take the core area from the rows
set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy]}]
}
set core_area [expr {$core_area / $dbu / $dbu}]
if {$cells == 0 || $core_area <= 0} {
    puts "utilization: FAIL no placed cells or no rows in $::env(DEF)"
    exit 1
}

# Compare with the band
set percent [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization: %d cells, %.0f um2 of cells, %.0f um2 of core" $cells $cell_area $core_area]
puts [format "utilization: %.2f%% against %.0f%% (band %.0f%% to %.0f%%)" $percent $target $lowest $highest]
if {$unplaced > 0} {
    puts "utilization: FAIL $unplaced cells are not placed"
    exit 1
}
if {$percent < $lowest || $percent > $highest} {
    puts "utilization: FAIL outside the band"
    exit 1
}
puts "utilization: PASS"
