# SCAN CHAINS
source $::env(QUIRE_ROOT)/flow/scan_stitch.tcl

# SUPPLY
# Port and repair buffers from placement join the supply nets.
global_connect
