# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram [expr {[info exists ::env(SYNTH_SRAM)] ? $::env(SYNTH_SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
file mkdir $out/reports
puts "synth: $top into $out"

# Read the slow corner, cells first since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_BOX_LIBS) {
    if {[file exists $lib]} {
        puts "synth: black box timing from $lib"
        read_liberty $lib
    }
}

# Read the layers so that wires are estimated from the metal stack and not from the wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/$sram.lef

set_thread_count $::env(THREADS)

# Bar cells that must not come out of synthesis
#
# Scan flops are swapped in after the floorplan. Latches, bus holders,
# three-state drivers and the clock gate without a test enable have no place
# in the design, and the delay cells are left to hold repair.
set_dont_use {
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Keep registers as written
#
# Registers that are constant, equal or complementary from reset would be
# joined or dropped otherwise, which the register-by-register check against
# the RTL cannot follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# Read the sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        puts "synth: parameter $parameter"
        lappend options -parameter $parameter
    }
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# Keep every instantiated clock gate, also one whose enable is tied high
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep the tie cells of the metal revision code
#
# A metal fix moves one bit from its tie-low cell to a tie-high cell beside
# it, so every bit must keep its own cell and net up to the read logic.
set ties [get_cells -hierarchical -filter "ref_name == sg13g2_tielo" *.u_revision.*]
puts "synth: [llength $ties] revision tie cells kept"
if {[llength $ties]} {
    set_dont_touch $ties
}

# Build
synthesize -stages $out/stages
report_results

# Write the netlist and its reports
write_netlist $::env(SYNTH_NETLIST)
write_register_record $out/registers.tsv
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_wns > $out/reports/wns.txt
report_tns > $out/reports/tns.txt
puts "synth: wrote $::env(SYNTH_NETLIST)"
