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

# Collect the sources below one root, in compile order
proc source_sets {root} {
    set prefix [expr {$root eq "." ? "" : "$root/"}]
    set bench_top ${prefix}tb/jammer_tb.sv
    set bench_support [lsearch -all -inline -not -exact [sources [list ${prefix}tb/*.sv]] $bench_top]

    # Keep the store read probe out, since sign-off refuses a bench that binds into the design
    set bench_support [lsearch -all -inline -not -glob $bench_support *_probe.sv]
    set model [sources [list ${prefix}tb/model/*.sv]]
    return [dict create \
        common [sources [list ${prefix}rtl/common/*.sv]] \
        lane [sources [list ${prefix}rtl/lane/*.sv]] \
        top [sources [list ${prefix}rtl/top/*.sv]] \
        bench [concat $model $bench_support [sources [list $bench_top]]] \
        model $model]
}

set plusargs [lmap test {fc sas sata errors apb fifo slots prim desc reset_core reset_apb workload} {
    format "+test=%s" $test
}]

set spec [json_file doc/plan.rst doc/specification.rst doc/spec.rst]
set flow_config [json_file flow/layout.mk]

# Write one description
proc write_design {path top files bench_files model instance clocks resets macros flow_sdc} {
    global spec flow_config plusargs
    set model_file [expr {[llength $model] ? "\"[lindex $model 0]\"" : "null"}]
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

# Write the descriptions of one source tree
proc write_release {root top_path lane_path} {
    global core apb sram
    set found [source_sets $root]
    dict with found {
        foreach {label files} [list "lane RTL" $lane "top RTL" $top "bench" $bench] {
            if {[llength $files] == 0} {
                puts "design lists: FAIL no $label under $root"
                exit 1
            }
        }
        write_design $top_path jammer [concat $common $lane $top] $bench $model "" "$core, $apb" \
            {"reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}]} \
            [list $sram lane] constraints/jammer_flow.sdc
        write_design $lane_path lane [concat $common $lane] [concat $top $bench] $model dut.u_lane0 $core \
            {"reset": {"port": "rst_n", "active": "low", "sync": false}} \
            [list $sram] constraints/lane_flow.sdc
    }
}

write_release . design.json designs/lane.json

# Describe the ECO's patched copy of the sources, which make writes
set eco_source build/eco/src
if {[file isdirectory $eco_source]} {
    write_release $eco_source designs/jammer_crc.json designs/lane_crc.json
} else {
    puts "design lists: FAIL no patched copy in $eco_source, run make eco-source first"
    exit 1
}

# Describe release 1.2's patched copy of the sources, which make writes
set power_source build/power/src
if {[file isdirectory $power_source]} {
    write_release $power_source designs/jammer_power.json designs/lane_power.json
} else {
    puts "design lists: FAIL no patched copy in $power_source, run make power-source first"
    exit 1
}

# Describe release 2.0's patched copy of the sources, with its banks
set store64_source build/store64/src
if {[file isdirectory $store64_source]} {
    set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
    write_release $store64_source designs/jammer_store64.json designs/lane_store64.json
} else {
    puts "design lists: FAIL no patched copy in $store64_source, run make store64-source first"
    exit 1
}

# Describe release 2.1's patched copy of the sources, with the banks of 2.0
set spares_source build/spares/src
if {[file isdirectory $spares_source]} {
    set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
    write_release $spares_source designs/jammer_spares.json designs/lane_spares.json
} else {
    puts "design lists: FAIL no patched copy in $spares_source, run make spares-source first"
    exit 1
}

# Describe release 2.2's patched copy of the sources, whose fc run adds the delimiter case
set delimiters_source build/delimiters/src
if {[file isdirectory $delimiters_source]} {
    set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
    write_release $delimiters_source designs/jammer_delimiters.json designs/lane_delimiters.json
} else {
    puts "design lists: FAIL no patched copy in $delimiters_source, run make delimiters-source first"
    exit 1
}

# Describe release 2.3's patched copy of the sources, with the banks of 2.0
set fixes_source build/fixes/src
if {[file isdirectory $fixes_source]} {
    write_release $fixes_source designs/jammer_fixes.json designs/lane_fixes.json
} else {
    puts "design lists: FAIL no patched copy in $fixes_source, run make fixes-source first"
    exit 1
}

# Describe release 2.4's patched copy of the sources, with the banks of 2.0
set sasorder_source build/sasorder/src
if {[file isdirectory $sasorder_source]} {
    write_release $sasorder_source designs/jammer_sasorder.json designs/lane_sasorder.json
} else {
    puts "design lists: FAIL no patched copy in $sasorder_source, run make sasorder-source first"
    exit 1
}
