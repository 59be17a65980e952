#!/usr/bin/env tclsh
# Design description writer

# List the sources in compile order
proc sources {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[lsort [glob -nocomplain $pattern]]
    }
    return $found
}

# Quote a list of strings for JSON
proc json_list {items} {
    set quoted [lmap item $items { format {"%s"} $item }]
    return "\[[join $quoted {, }]\]"
}

# Name the first file that exists
proc json_file {args} {
    foreach path $args {
        if {[file exists $path]} {
            return "\"$path\""
        }
    }
    return null
}

set common [sources {rtl/common/*.sv}]
set lane [sources {rtl/lane/*.sv}]
set top [sources {rtl/top/*.sv}]
set bench_support [lsearch -all -inline -not -exact [sources {tb/*.sv}] tb/jammer_tb.sv]
set bench [concat [sources {tb/model/*.sv}] $bench_support [sources {tb/jammer_tb.sv}]]
set model [sources {tb/model/*.sv}]

set plusargs [lmap test {fc sas sata errors apb fifo slots prim desc reset_core reset_apb workload} {
    format "+test=%s" $test
}]

set spec [json_file doc/plan.rst doc/specification.rst doc/spec.rst]
set model_file [expr {[llength $model] ? "\"[lindex $model 0]\"" : "null"}]
set flow_config [json_file flow/layout.mk]

# Write one description
proc write_design {path top files bench_files instance clocks resets macros flow_sdc} {
    global spec model_file flow_config plusargs
    set bench "{\"top\": \"jammer_tb\", \"files\": [json_list $bench_files], \"inc\": \[\], \"data\": \[\], \"seconds\": 40"
    if {$instance ne ""} {
        append bench ", \"instance\": \"$instance\""
    }
    append bench ",\n              \"plusargs\": [json_list $plusargs]}"
    set out [open $path w]
    puts $out "{\"top\": \"$top\","
    puts $out " \"files\": [json_list $files],"
    puts $out " \"inc\": \[\],"
    puts $out " \"clocks\": \[$clocks\],"
    puts $out " $resets,"
    puts $out " \"bench\": $bench,"
    puts $out " \"spec\": $spec, \"model\": $model_file,"
    puts $out " \"macros\": [json_list $macros], \"platform\": \"ihp-sg13g2\","
    puts $out " \"flow\": {\"config\": $flow_config, \"sdc\": [json_list $flow_sdc]},"
    puts $out " \"goal\": {\"figure\": \"area\", \"claimed\": null},"
    puts $out " \"lineage\": {\"kind\": \"own\", \"documents\": \[\]}}"
    close $out
    puts "wrote $path: [llength $files] sources, [llength $bench_files] bench files"
}

set core {{"port": "core_clk", "period_ns": 9.411, "target_ns": 9.411}}
set apb {{"port": "apb_clk", "period_ns": 20, "target_ns": 20}}
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

write_design design.json jammer [concat $common $lane $top] $bench "" "$core, $apb" \
    {"reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}]} \
    [list $sram lane] constraints/jammer_flow.sdc

write_design designs/lane.json lane [concat $common $lane] [concat $top $bench] dut.u_lane0 $core \
    {"reset": {"port": "rst_n", "active": "low", "sync": false}} \
    [list $sram] constraints/lane_flow.sdc
