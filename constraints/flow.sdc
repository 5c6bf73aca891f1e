# The flow reads the functional constraints with scan_en left free. Under case analysis its net would get no
# buffer tree from repair_design (27,000 sinks), and the scan paths between flops no hold repair. The flow
# copies this file into its results folder, so the path comes from the environment.
set ::quire_scan_enable_free 1
source $::env(QUIRE_ROOT)/constraints/func.sdc
