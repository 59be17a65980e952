# Clock arrival at port registers

set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# Port groups of each level, by name pattern
set port_groups(lane) {
    phy_rx      {phy_rx_data[*] phy_rx_valid}
    phy_tx      {phy_tx_data[*] phy_tx_valid}
    cap         {cap_data[*] cap_valid}
    st_req      {st_req_*}
    st_rsp      {st_rsp_*}
    desc_req    {desc_req_*}
    desc_rsp    {desc_rsp_*}
    cfg_in      {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
    cfg_out     {cfg_rvalid cfg_rdata[*]}
    evt         {evt[*]}
}
set port_groups(jammer) {
    phy_rx      {phy_rx*_data[*] phy_rx*_valid}
    phy_tx      {phy_tx*_data[*] phy_tx*_valid}
    cap         {cap*_data[*] cap*_valid}
    apb_in      {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out     {apb_prdata[*] apb_pready apb_pslverr}
    irq         {irq}
}
if {![info exists port_groups($level)]} {
    puts "skew: FAIL no port groups for level $level"
    exit 1
}

# Read the views, the database and the constraints
foreach input [list $::env(DEF) $::env(SDC)] {
    if {![file readable $input]} {
        puts "skew: FAIL cannot read $input"
        exit 1
    }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/common/kit.tcl
source flow/common/parasitics.tcl
read_def $::env(DEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
puts "skew: $level from $::env(DEF), $::env(SDC), $corner corner"
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "placed"} {
    puts "skew: note: placed stage, so the arrivals are those of clock nets without a tree"
}

# Time the clock network as it stands, with wires estimated from the placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold each register on a port path within the larger of 2% of the period and
# 300 ps of its clock's mean arrival, or of 3% and 500 ps where the level holds
# macros, the bound that sign-off applies to the routed level
set has_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set has_macros 1
        break
    }
}
if {$has_macros} {
    lassign {0.03 0.5} share floor
} else {
    lassign {0.02 0.3} share floor
}

# Find the clock pin of every register on each group's paths. Macros are left
# out, since a hardened lane's port registers are judged in the lane's own run.
set registers {}
foreach inst [all_registers -cells] {
    if {![[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
        lappend registers $inst
    }
}
set group_pins [dict create]
foreach {group patterns} $port_groups($level) {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        puts "skew: FAIL no ports match $group ($patterns)"
        exit 1
    }
    set directions [lmap port $ports {get_property $port direction}]
    set clock_pins {}
    if {"input" in $directions} {
        foreach pin [get_fanout -from $ports -endpoints_only] {
            set inst [get_property $pin instance]
            if {$inst ne "" && $inst in $registers} {
                lappend clock_pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
            }
        }
    } else {
        foreach pin [get_fanin -to $ports -startpoints_only] {
            if {![get_property $pin is_port] && [get_property $pin is_register_clock] && [get_property $pin instance] in $registers} {
                lappend clock_pins $pin
            }
        }
    }
    dict set group_pins $group [lsort -unique $clock_pins]
}

# Take each register's rising clock arrival and each clock's mean
set arrivals [dict create]
array set arrival_of {}
foreach group [dict keys $group_pins] {
    foreach pin [dict get $group_pins $group] {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {$clock eq "" || ![string is double -strict $arrival]} {
            puts "skew: FAIL no clock arrival at [get_full_name $pin]"
            exit 1
        }
        dict lappend arrivals $group [list $clock $arrival [get_full_name $pin]]
        set arrival_of($clock,[get_full_name $pin]) $arrival
    }
}
array set sums {}
array set counts {}
foreach key [array names arrival_of] {
    set clock [lindex [split $key ,] 0]
    if {![info exists sums($clock)]} {
        set sums($clock) 0.0
        set counts($clock) 0
    }
    set sums($clock) [expr {$sums($clock) + $arrival_of($key)}]
    incr counts($clock)
}

# Report each clock's insertion delay and bound
set failures 0
foreach clock [lsort [array names sums]] {
    set period [get_property [get_clocks $clock] period]
    set mean($clock) [expr {$sums($clock) / $counts($clock)}]
    set bound($clock) [expr {max($share * $period, $floor)}]
    puts [format "skew: %s mean insertion delay %.3f ns over %d port registers, bound %.3f ns (%.0f%% of %.3f ns or %.0f ps)" \
        $clock $mean($clock) $counts($clock) $bound($clock) [expr {100 * $share}] $period [expr {1000 * $floor}]]
}

# Report each group's spread and its worst register
puts [format "skew: %-10s %-8s %5s %8s %8s %8s %8s" group clock regs min max spread worst]
foreach group [dict keys $group_pins] {
    if {![dict exists $arrivals $group]} {
        puts [format "skew: %-10s no registers on its paths at this level" $group]
        continue
    }
    foreach clock [lsort -unique [lmap entry [dict get $arrivals $group] {lindex $entry 0}]] {
        set values {}
        set worst 0.0
        set worst_pin ""
        foreach entry [dict get $arrivals $group] {
            lassign $entry own arrival pin
            if {$own ne $clock} {
                continue
            }
            lappend values $arrival
            set off [expr {$arrival - $mean($clock)}]
            if {abs($off) >= abs($worst)} {
                set worst $off
                set worst_pin $pin
            }
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "skew: %-10s %-8s %5d %8.3f %8.3f %8.3f %+8.3f" \
            $group $clock [llength $values] $low $high [expr {$high - $low}] $worst]
        if {abs($worst) > $bound($clock)} {
            puts [format "skew: FAIL %s: %s is %+.3f ns from the mean of %s" $group $worst_pin $worst $clock]
            incr failures
        }
    }
}

if {[array size sums] == 0} {
    puts "skew: FAIL no registers on any port path"
    exit 1
}
if {$failures} {
    puts "skew: FAIL $failures groups"
    exit 1
}
puts "skew: PASS"
