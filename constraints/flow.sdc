# The flow reads the functional constraints with scan_en left free. Under case analysis its net would get no
# buffer tree from repair_design (27,000 sinks), and the scan paths between flops no hold repair. The flow
# copies this file into its results folder, so the path comes from the environment.
set ::quire_scan_enable_free 1
source $::env(QUIRE_ROOT)/constraints/func.sdc

# SCAN ENABLE
# scan_en changes only while the clocks that capture through it are stopped between shift and capture, and the
# shift mode holds it by case analysis. Its paths to the SE pins keep a bound of one scan_clk period, so the
# buffer tree is not repaired against the functional periods.
set_max_delay 10000 -from [get_ports scan_en] ;# static in every timed mode, bounded at the scan period
