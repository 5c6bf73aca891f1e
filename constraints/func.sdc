# Times in ps and capacitances in fF, as in the kit's Liberty.

proc one_object {what objects} {
  if {[llength $objects] != 1} {
    error "expected exactly one $what, found [llength $objects]"
  }
  return $objects
}

# CORE_CLK
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MEM_CLK
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
set_clock_uncertainty -setup 30 [get_clocks mem_clk]
set_clock_uncertainty -hold 8 [get_clocks mem_clk]

# CFG_CLK
# The divided clock is defined on the clock buffer after the divide register. Defined on the register's own
# output, it stops the tree builder.
set cfg_buffer [one_object "cfg clock buffer" \
  [get_cells -hier -filter "ref_name =~ BUF*" *clock_reset*cfg*]]
set cfg_root [get_pins -of_objects $cfg_buffer -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_root
set_clock_uncertainty -setup 65 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

create_generated_clock -name cfg_clk_out -source $cfg_root -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 65 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 0 [get_ports test_mode] ;# clock muxes pass the functional clocks

# After the tree the cfg mux takes scan_clk from the core root, so core_clk reaches its scan input too. The case
# analysis above deselects that input but leaves its arc in place, so core_clk is stopped there.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins u_clock_reset.u_cfg_mux.u_mux/B1]
if {![info exists ::quire_scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en] ;# scan flops take D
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
set_load 5 [get_ports {append_ready drain_*}]
set_load 10 [get_ports {m_axi_* s_axil_* irq scan_out* cfg_clk_out}]

source /opt/signoff/sdc.tcl

# APPEND AND DRAIN
set core_at_mean [at_mean_arrival core_clk]
set west_inputs [get_ports -filter "direction == input" {append_* drain_*}]
set west_outputs [get_ports -filter "direction == output" {append_* drain_*}]
set_input_delay {*}$core_at_mean -max 445 $west_inputs
set_input_delay {*}$core_at_mean -min 0 $west_inputs
set_output_delay {*}$core_at_mean -max 500 $west_outputs
set_output_delay {*}$core_at_mean -min 0 $west_outputs

# AXI4
set mem_at_mean [at_mean_arrival mem_clk]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$mem_at_mean -max 500 $axi_inputs
set_input_delay {*}$mem_at_mean -min 0 $axi_inputs
set_output_delay {*}$mem_at_mean -max 500 $axi_outputs
set_output_delay {*}$mem_at_mean -min 0 $axi_outputs

# AXI4-LITE
# The master outside runs on cfg_clk_out, so these budgets count from that clock at its pin, which leads the
# cfg registers by the cfg tree's own delay.
set lite_inputs [get_ports -filter "direction == input" s_axil_*]
set lite_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay -clock [get_clocks cfg_clk_out] -max 1100 $lite_inputs
set_input_delay -clock [get_clocks cfg_clk_out] -min 0 $lite_inputs
set_output_delay -clock [get_clocks cfg_clk_out] -max 1100 $lite_outputs
set_output_delay -clock [get_clocks cfg_clk_out] -min 0 $lite_outputs

# TEST AND RESET PORTS
# A quarter of the core period; the resets are bounded again below.
set test_inputs [get_ports {test_mode scan_en scan_in* core_rst_n}]
set_input_delay {*}$core_at_mean -max 278 $test_inputs
set_input_delay {*}$core_at_mean -min 0 $test_inputs
set_input_delay {*}$mem_at_mean -max 250 [get_ports mem_rst_n]
set_input_delay {*}$mem_at_mean -min 0 [get_ports mem_rst_n]

set cfg_at_mean [at_mean_arrival cfg_clk]

# A chain ends on the core, cfg or mem tree, so each scan output is timed against all three clocks. The
# crossing bounds below cover the clocks that do not apply.
set_output_delay {*}$core_at_mean -max 278 [get_ports scan_out*]
set_output_delay {*}$core_at_mean -min 0 [get_ports scan_out*]
set_output_delay {*}$cfg_at_mean -max 556 -add_delay [get_ports scan_out*]
set_output_delay {*}$cfg_at_mean -min 0 -add_delay [get_ports scan_out*]
set_output_delay {*}$mem_at_mean -max 250 -add_delay [get_ports scan_out*]
set_output_delay {*}$mem_at_mean -min 0 -add_delay [get_ports scan_out*]

# scan_clk reaches only the deselected inputs of the clock muxes in this mode.
set_input_delay {*}$core_at_mean -max 278 [get_ports scan_clk]
set_input_delay {*}$core_at_mean -min 0 [get_ports scan_clk]

# FORWARDED CLOCK
# cfg_clk_out is checked as data against cfg_clk at a quarter of its period, so the forwarded edge keeps a
# bound on its insertion delay.
set_output_delay {*}$cfg_at_mean -max 556 [get_ports cfg_clk_out]
set_output_delay {*}$cfg_at_mean -min 0 [get_ports cfg_clk_out]

# RESET INPUTS
# Both resets assert asynchronously into two-stage synchronizers and never release a register directly,
# so their paths keep only a bound of one clock period and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n] ;# asynchronous assertion, bounded
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous assertion, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports mem_rst_n] ;# asynchronous assertion, bounded
set_false_path -hold -from [get_ports mem_rst_n] ;# asynchronous assertion, no hold check

# CORE AND MEM CROSSING
# Core and mem meet only in the asynchronous FIFOs of the crossing, whose Gray pointers pass two-stage
# synchronizers. Each path keeps a bound of one mem period, so a pointer changes by one code per period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk] ;# crossing, bounded
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk] ;# crossing, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk] ;# crossing, bounded
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk] ;# crossing, no hold check

# CFG AND MEM CROSSING
# cfg_clk is core_clk divided, so its paths to and from mem_clk take the same bound. cfg and mem share no
# common period, and without the bound a path is timed across the 2 ps that separate two of their edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks mem_clk] ;# crossing, bounded
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks mem_clk] ;# crossing, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks cfg_clk] ;# crossing, bounded
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks cfg_clk] ;# crossing, no hold check
