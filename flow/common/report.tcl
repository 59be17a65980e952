# Stage reports

# Worst slack of one side at one corner, in ns
proc corner_slack {scene side} {
    return [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
}

# Write the stage's timing reports and print one line of figures
proc report_stage {stage {reports ""}} {
    if {$reports eq ""} {
        set reports [file rootname $::env(OUTPUT)]
    }
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > ${reports}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> ${reports}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_limits.rpt

    set figures {}
    foreach scene [sta::scenes] {
        lappend figures [format "setup %.3f hold %.3f ns at %s" \
            [corner_slack $scene max] [corner_slack $scene min] [$scene name]]
    }
    set tns [sta::total_negative_slack -max]
    set summary [format "%s %s: %s, setup TNS %.3f ns" [current_design] $stage [join $figures ", "] $tns]
    set report [open ${reports}_timing.rpt w]
    puts $report $summary
    close $report
    report_design_area >> ${reports}_timing.rpt
    puts $summary
}

# Largest fanout in a port's buffer tree, and the buffers in it
proc buffer_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set widest 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "[current_design] $port tree: $buffers buffers, largest fanout $widest"
    return $widest
}
