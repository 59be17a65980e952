# Estimated wire parasitics of a placed level

if {![file readable $::env(DEF)]} {
    puts "wires: FAIL cannot read $::env(DEF)"
    exit 1
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/common/kit.tcl
source flow/common/parasitics.tcl
read_def $::env(DEF)
puts "wires: estimating [[ord::get_db_block] getName] wires from the placement in $::env(DEF)"
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "wires: FAIL no parasitics written to $::env(SPEF)"
    exit 1
}
puts "wires: PASS, estimates written to $::env(SPEF)"
