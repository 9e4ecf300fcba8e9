# Malatya-BIST functional mode

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# Mode pins
# Hold the clock muxes on the functional clocks, since test_mode is static outside the tester.
set_case_analysis 0 [get_ports test_mode]

# Hold every scan flop on its functional input and every clock gate on its enable, since scan_en is 0 in this mode.
set_case_analysis 0 [get_ports scan_en]

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# dac_fclk, forwarded from core_clk with the DAC lanes
create_generated_clock -name dac_fclk -source [get_ports core_clk] -divide_by 1 [get_ports dac_fclk]
set_clock_uncertainty -setup 30 [get_clocks dac_fclk]
set_clock_uncertainty -hold 8 [get_clocks dac_fclk]

# adc_fclk
create_clock -name adc_fclk -period 1000 [get_ports adc_fclk]
set_clock_uncertainty -setup 30 [get_clocks adc_fclk]
set_clock_uncertainty -hold 8 [get_clocks adc_fclk]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the SRAM macros, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DFE, north edge, on core_clk
set dfe_inputs [get_ports {dfe_tx_data[*] dfe_tx_valid}]
set dfe_outputs [get_ports {dfe_rx_data[*] dfe_rx_valid}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 650 $dfe_inputs
set_input_delay {*}$core_outside -min 0 $dfe_inputs
set_output_delay {*}$core_outside -max 650 $dfe_outputs
set_output_delay {*}$core_outside -min 0 $dfe_outputs

# DAC, south edge, on dac_fclk at the pins
set dac_outputs [get_ports {dac_data[*] dac_valid}]
set_output_delay -clock dac_fclk -max -40 $dac_outputs
set_output_delay -clock dac_fclk -min 40 $dac_outputs

# Check each lane against the dac_fclk edge that it leaves with, not the next one, because the DAC wants data and
# clock edges within 40 ps of each other at the pins and centres its own capture. The Malatya-BIST specification
# derives both checks in section "DAC interface timing", and the testbench checks the same edge at the pins.
set_multicycle_path 0 -setup -to $dac_outputs
set_multicycle_path -1 -hold -to $dac_outputs

# ADC, south edge, on adc_fclk at the pins
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock adc_fclk -max 750 $adc_inputs
set_input_delay -clock adc_fclk -min 250 $adc_inputs

# AHB-Lite, west edge, on hclk
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 1800 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1800 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan chains, north edge, on the clock of each chain's domain
# The flow stitches chains 0 to 13 in core_clk, chain 14 in adc_fclk and chain 15 in hclk.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 400 $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max 400 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs

set adc_outside [at_mean_arrival adc_fclk]
set_input_delay {*}$adc_outside -max 400 [get_ports {scan_in[14]}]
set_input_delay {*}$adc_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$adc_outside -max 400 [get_ports {scan_out[14]}]
set_output_delay {*}$adc_outside -min 0 [get_ports {scan_out[14]}]

set_input_delay {*}$hclk_outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]

# Crossings between adc_fclk and core_clk
# Registers are named level by level (u_fifo/u_sync_read_pointer/first_stage), which matches both the hierarchical
# netlist and the flat layout.
set fifo_synchronizers [get_pins {u_fifo/u_sync_write_pointer/first_stage*/D u_fifo/u_sync_read_pointer/first_stage*/D
    u_fifo/u_sync_adc_reset/first_stage*/D u_fifo/u_sync_core_reset/first_stage*/D u_fifo/u_sync_overflow/first_stage*/D}]

# Bound the Gray pointers, the reset copies and the overflow toggle to one period into their first synchronizer stage,
# so that the bits of a pointer arrive within one cycle of each other. Hold means nothing between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -to $fifo_synchronizers
set_false_path -hold -to $fifo_synchronizers

# Bound the FIFO words from storage to the core side to one period. The read register takes a word at least two core
# cycles after it is written, because its write pointer must first pass the synchronizer, so the word is stable then.
set fifo_storage [get_cells {u_fifo/storage*}]
set_max_delay 1000 -ignore_clock_latency -from $fifo_storage -to [get_clocks core_clk]
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]

# Crossings between hclk and core_clk
set handshake_synchronizers [get_pins {u_regs/u_sync_request/first_stage*/D u_ahb/u_sync_acknowledge/first_stage*/D
    u_ahb/u_sync_ready/first_stage*/D u_ahb/u_sync_irq/first_stage*/D}]

# Bound the request, acknowledge, ready and irq levels to one core period into their first synchronizer stage.
# Hold means nothing between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -to $handshake_synchronizers
set_false_path -hold -to $handshake_synchronizers

# Bound the address and write data to one core period into the core side. Both are held from the edge that raises
# the request until the acknowledge, and the core takes them two synchronizer stages after that edge.
set request_registers [get_cells {u_ahb/request_address* u_ahb/request_write*}]
set_max_delay 1000 -ignore_clock_latency -from $request_registers -to [get_clocks core_clk]
set_false_path -hold -from $request_registers -to [get_clocks core_clk]

# Bound the read data and response to one core period into the AHB front end. Both are held from the edge that
# raises the acknowledge until the request falls, and the front end takes them two synchronizer stages after that edge.
set response_registers [get_cells {u_regs/response_data* u_regs/response_error*}]
set_max_delay 1000 -ignore_clock_latency -from $response_registers -to [get_clocks hclk]
set_false_path -hold -from $response_registers -to [get_clocks hclk]

# Raw resets
# Bound each asynchronous reset to one period into the first stage of its reset synchronizer, which is all it reaches.
# Hold means nothing for a signal with no clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset/first_stage*/D}]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports adc_rst_n] -to [get_pins {u_adc_reset/first_stage*/D}]
set_false_path -hold -from [get_ports adc_rst_n]
