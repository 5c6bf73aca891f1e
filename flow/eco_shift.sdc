# SHIFT MODE BESIDE THE FUNCTIONAL MODE
# Sign-off times shift in a mode of its own, in which scan_clk reaches all three trees through the muxes and
# the cfg tree runs from the core spine without the divider, ahead of the core registers that it feeds. The
# routed ECO repairs hold in both at once, so the muxes' select is freed and the two clock sets are exclusive.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 65 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]
unset_case_analysis [get_ports test_mode]
set_clock_groups -physically_exclusive -group {core_clk mem_clk cfg_clk cfg_clk_out} -group scan_clk
