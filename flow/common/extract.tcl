# Final extraction

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/kit.tcl
set_thread_count $::env(THREADS)

read_def $::env(DEF)
source $flow_dir/common/parasitics.tcl
write_corner_spefs $::env(OUTPUT_PREFIX)
puts "[[ord::get_db_block] getName] extraction: wrote [join [lmap name [dict values $corner_names] {file tail $::env(OUTPUT_PREFIX)_$name.spef}] {, }]"
