# Wire parasitics

# The kit's extraction rules and layer values are nominal. Sign-off times the
# slow corner with 1.12 times their capacitance and the fast corner with 0.88
# times, at nominal resistance, so every estimate and every SPEF here is
# scaled the same way for the corner that it serves.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Set each loaded corner's layer and wire values from the kit's nominal ones
proc set_corner_rc {} {
    set input [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set commands [split [read $input] "\n"]
    close $input
    foreach corner $::corners {
        set scale [dict get $::rc_scale $corner]
        set corner_option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        foreach command $commands {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $command]} {
                continue
            }
            set index [lsearch -exact $command -capacitance]
            if {$index >= 0} {
                set value [lindex $command $index+1]
                lset command $index+1 [expr {$value * $scale}]
            }
            {*}$command {*}$corner_option
        }
    }
}

# Extract the routed level once and write a SPEF for each corner
#
# The corners differ only in the capacitance unit of the file's header, which
# is how sign-off scales its own extraction.
proc write_corner_spefs {prefix} {
    extract_parasitics -ext_model_file $::rc_rules
    set nominal ${prefix}_nominal.spef
    write_spef $nominal
    set input [open $nominal]
    set text [read $input]
    close $input
    file delete $nominal
    dict for {corner scale} $::rc_scale {
        set scaled $text
        if {$scale != 1.0 && ![regsub -line {^\*C_UNIT\s+1\s+PF$} $scaled "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in the extracted SPEF"
        }
        set output [open ${prefix}_[dict get $::corner_names $corner].spef w]
        puts -nonewline $output $scaled
        close $output
    }
}

# Read the SPEF of each loaded corner
proc read_corner_spefs {prefix} {
    foreach corner $::corners {
        set corner_option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$corner_option ${prefix}_[dict get $::corner_names $corner].spef
    }
}

set_corner_rc
