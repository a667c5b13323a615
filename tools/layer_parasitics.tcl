# ESTIMATES
# The router foretells extraction from the platform's rules when it estimates wires. On the platform's
# layer values alone it read every clock stage of the top 10 to 20% slower than extraction, and the slices'
# clock offset about 25 ps off the routed tree at SS. The flag keeps the rules in force over later calls of
# set_wire_rc and set_layer_rc.
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
