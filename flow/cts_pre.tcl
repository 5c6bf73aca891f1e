# CLOCK WIRES
# Clock nets are routed on M5 and above, whose resistance is far below the platform's default estimate.
set_wire_rc -clock -layer M5

# CLOCK TREES
source $::env(QUIRE_ROOT)/flow/clock_tree.tcl
