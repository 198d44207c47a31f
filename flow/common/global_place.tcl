# After global placement

# Stitch the scan chains
source $::env(LANGUR_ROOT)/flow/common/scan_stitch.tcl
source $::env(LANGUR_ROOT)/flow/common/scan_port_buffers.tcl

# Connect the supply pins of the placement buffers
global_connect
