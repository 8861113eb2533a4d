# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

set_propagated_clock [all_clocks]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every budget is 40% of the 10 ns period and counts from the clock edge at the clk or hclk pin.
# The block closed them against its own registers, which see the clock one insertion delay later,
# so a parent meets them when its registers on these paths are clocked that much after the
# block's pin. The insertion delay of each corner stands at the head of the hand-off copy of this
# file.

# reference windows, templates, commands and results
set_input_delay -clock clk -max 4000 [get_ports {win_tdata[*] win_tvalid win_tlast tpl_tdata[*] tpl_tvalid tpl_tlast cmd_data[*] cmd_valid res_ready}]
set_input_delay -clock clk -min 0 [get_ports {win_tdata[*] win_tvalid win_tlast tpl_tdata[*] tpl_tvalid tpl_tlast cmd_data[*] cmd_valid res_ready}]
set_output_delay -clock clk -max 4000 [get_ports {win_tready tpl_tready cmd_ready res_data[*] res_valid}]
set_output_delay -clock clk -min 0 [get_ports {win_tready tpl_tready cmd_ready res_data[*] res_valid}]

# scan chains 0 to 7
set_input_delay -clock clk -max 4000 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_input_delay -clock clk -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# registers
set_input_delay -clock hclk -max 4000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay -clock hclk -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay -clock hclk -max 4000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay -clock hclk -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# scan chain 8
set_input_delay -clock hclk -max 4000 -add_delay [get_ports scan_en]
set_input_delay -clock hclk -min 0 -add_delay [get_ports scan_en]
set_input_delay -clock hclk -max 4000 [get_ports {scan_in[8]}]
set_input_delay -clock hclk -min 0 [get_ports {scan_in[8]}]
set_output_delay -clock hclk -max 4000 [get_ports {scan_out[8]}]
set_output_delay -clock hclk -min 0 [get_ports {scan_out[8]}]

# clk and hclk are asynchronous and meet only in two-flop synchronizers and the configuration and
# status handshakes. Each crossing is bounded to one functional clk period so that a handshake's
# data settles before its synchronized request, and the same-edge hold check does not apply.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan_en is not held in this mode, so that its tree to every scan flop and clock gate is timed
# and both of its values are timed at the shift period. Its budgets against clk and hclk each
# reach the registers of both clocks, so one bound from the port, a change within the shift
# period, takes the place of their setup checks and of the 941 ps crossing bound, which would
# count the 4 ns budget as crossing time.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]

# rst_n is asynchronous and enters only the two-flop reset synchronizer. Its wire is bounded to one
# functional clk period so that an assertion reaches the first stage within a cycle, and it has no
# hold check. The zero input delay only gives the bounded path a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
