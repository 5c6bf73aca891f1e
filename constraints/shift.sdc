# Times in ps and capacitances in fF, as in the kit's Liberty.

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 65 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 1 [get_ports test_mode] ;# clock muxes pass scan_clk

# Held at 1 on the port, scan_en would also hold the clock gates' test enables, and OpenSTA passes no edge
# through a gate whose enable is constant. The constant goes on the scan flops' SE pins instead, which exist
# once the flops are swapped for scan flops.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hier -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables ;# scan flops take SI
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so they take 10% either way at every corner.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The specification's 5 fF on the west ports holds only in functional mode; every port takes 10 fF in shift.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every port is timed against scan_clk at a quarter of its period.
set scan_at_mean [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {append_* drain_* m_axi_* s_axil_* test_mode scan_en scan_in* core_rst_n mem_rst_n}]
set outputs [get_ports -filter "direction == output" {append_* drain_* m_axi_* s_axil_* irq scan_out*}]
set_input_delay {*}$scan_at_mean -max 2500 $inputs
set_input_delay {*}$scan_at_mean -min 0 $inputs
set_output_delay {*}$scan_at_mean -max 2500 $outputs
set_output_delay {*}$scan_at_mean -min 0 $outputs

# The functional clocks reach only the deselected inputs of the clock muxes in this mode.
set_input_delay {*}$scan_at_mean -max 2500 [get_ports {core_clk mem_clk}]
set_input_delay {*}$scan_at_mean -min 0 [get_ports {core_clk mem_clk}]

# FORWARDED CLOCK
# cfg_clk_out comes from the cfg divide register, which runs on scan_clk in this mode, so it is an output
# like any other.
set_output_delay {*}$scan_at_mean -max 2500 [get_ports cfg_clk_out]
set_output_delay {*}$scan_at_mean -min 0 [get_ports cfg_clk_out]

# RESET INPUTS
# Both resets assert asynchronously into two-stage synchronizers and never release a register directly,
# so their paths keep only a bound of one period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n}] ;# asynchronous assertion, bounded
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n}] ;# asynchronous assertion, no hold check
