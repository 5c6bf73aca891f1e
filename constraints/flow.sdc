# The flow reads the functional constraints with scan_en left free. Under case analysis its net would get no
# buffer tree from repair_design (27,000 sinks), and the scan paths between flops no hold repair.
set ::quire_scan_enable_free 1
source [file join [file dirname [info script]] func.sdc]
