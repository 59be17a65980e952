# Flow settings

set_thread_count $::env(THREADS)

# Keep repair off clock gates, latches, the bus holder and three-state cells,
# and off sg13g2_dfrbp_2 as the kit's own flow does
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
}

# Options that depend on the router, which its hook file may change
set clock_tree_options {}
set abstract_options {-bloat_occupied_layers}
set eco_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
