# Lobatse-TR functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period 889 [get_ports clk]

# AXI clock
# The chip's divider drives s_axi_aclk, so its rising edges coincide with every
# second rising edge of clk and the two domains are timed as synchronous.
create_generated_clock -name axi_clk -divide_by 2 -source [get_ports clk] [get_ports s_axi_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip delivers s_axi_aclk within 20 ps of clk at our pins, so transfers
# between the two clocks carry that skew on top of the uncertainty
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup 47 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 28 -from [get_clocks $launch] -to [get_clocks $capture]
}

# Test controls
# Scan shift and the reset bypass are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays take 10% both
# ways and their setup and hold checks grow by 10%
set macros [get_lib_cells */fakeregfile*]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# Sample interface
set clk_arrival [at_mean_arrival clk]
set sample_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_arrival -min 0 $sample_inputs
set_input_delay {*}$clk_arrival -max 400 $sample_inputs
set_output_delay {*}$clk_arrival -min 0 [get_ports in_ready]
set_output_delay {*}$clk_arrival -max 400 [get_ports in_ready]

# Output to the equalizer
set equalizer_outputs [get_ports {out_valid out_slip[*] out_data[*]}]
set_output_delay {*}$clk_arrival -min 0 $equalizer_outputs
set_output_delay {*}$clk_arrival -max 445 $equalizer_outputs

# Return from the equalizer
set return_inputs [get_ports {ret_valid ret_data[*]}]
set_input_delay {*}$clk_arrival -min 0 $return_inputs
set_input_delay {*}$clk_arrival -max 445 $return_inputs

# Decisions from carrier recovery
set decision_inputs [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$clk_arrival -min 0 $decision_inputs
set_input_delay {*}$clk_arrival -max 490 $decision_inputs

# Pass-through
set_input_delay {*}$clk_arrival -min 0 [get_ports {pt_in[*]}]
set_input_delay {*}$clk_arrival -max 445 [get_ports {pt_in[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {pt_out[*]}]
set_output_delay {*}$clk_arrival -max 445 [get_ports {pt_out[*]}]

# AXI4-Lite slave
set axi_arrival [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
  s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_input_delay {*}$axi_arrival -max 710 $axi_inputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs
set_output_delay {*}$axi_arrival -max 710 $axi_outputs

# Resets
# rst_n and s_axi_aresetn are asynchronous and reach the first stage of their
# synchronizers while test_mode is low. s_axi_aresetn also reaches bvalid,
# rvalid and the flop that holds the AXI channels idle for one cycle. bvalid
# and rvalid see only the assertion. At the release they are already low and
# no transfer can be taken, so their inputs stay low. The idle flop samples
# the release too, but it acts only through the idle term, which the
# synchronized reset holds at the next AXI edge. The bound keeps these wires
# short, so the flops get most of a cycle to settle, and a hold check against
# an unrelated edge means nothing.
set_max_delay -ignore_clock_latency 445 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 710 -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]

# Scan ports
# They carry no functional data. They get the budget of the other
# chip-level pins of the block, so that the chain ends stay near their pins.
# Chain 15 runs on the AXI clock.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_arrival -min 0 $clk_scan_in
set_input_delay {*}$clk_arrival -max 445 $clk_scan_in
set_output_delay {*}$clk_arrival -min 0 $clk_scan_out
set_output_delay {*}$clk_arrival -max 445 $clk_scan_out
set_input_delay {*}$axi_arrival -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_arrival -max 445 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_arrival -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_arrival -max 445 [get_ports {scan_out[15]}]
