# Wire parasitics

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
