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

# SCAN PORTS
# Sign-off's shift mode times every port against scan_clk at the register nearest its mean arrival, with a
# minimum delay of 0 (constraints/shift.sdc). The functional constraints time scan_in and scan_out against no
# clock that reaches the chains, so without these lines the ECO left scan_in[4] to its chain head 6.0 ps short
# of hold at FF on trial_15. The functional inputs are left out, because their D paths are not timed in shift
# mode, where the scan flops take SI. The functional outputs take the shift hold budget, because sign-off times
# their Q paths in that mode and trial_22's Vt touch-up found 215 of them short of hold at FF (m_axi_wdata[234]
# at -20.0 ps), which a change of flavour alone could not mend.
source /opt/signoff/sdc.tcl
set scan_at_mean [at_mean_arrival scan_clk]
set_input_delay {*}$scan_at_mean -max 2500 -add_delay [get_ports scan_in*]
set_input_delay {*}$scan_at_mean -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$scan_at_mean -max 2500 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan_at_mean -min 0 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan_at_mean -min 0 -add_delay \
  [get_ports -filter "direction == output" {append_* drain_* m_axi_* s_axil_* irq}]
