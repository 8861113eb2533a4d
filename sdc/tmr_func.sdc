# clocks
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in functional operation, so the scan inputs of every flop and clock gate are idle
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so it carries 10% at every corner: on its delays, and on the
# setup and hold times of its inputs. The timer scales a hold time by the early factor and a setup
# time by the late one, so both check factors are 1.10 (55 ps in place of the view's 50).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# reference windows and templates
set stream_inputs [get_ports {win_tdata[*] win_tvalid win_tlast tpl_tdata[*] tpl_tvalid tpl_tlast}]
set stream_outputs [get_ports {win_tready tpl_tready}]
set_input_delay {*}$core -max 375 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 375 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# commands
set_input_delay {*}$core -max 470 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$core -max 470 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# results
set_input_delay {*}$core -max 425 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 425 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core -min 0 [get_ports {res_data[*] res_valid}]

# scan chains 0 to 7
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.4 * 941}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max [expr {0.4 * 941}] $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max [expr {0.4 * 941}] $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out

# registers
set register_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set register_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $register_inputs
set_input_delay {*}$fabric -min 0 $register_inputs
set_output_delay {*}$fabric -max 1250 $register_outputs
set_output_delay {*}$fabric -min 0 $register_outputs

# scan chain 8
set_input_delay {*}$fabric -max [expr {0.4 * 2500}] -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max [expr {0.4 * 2500}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max [expr {0.4 * 2500}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# clk and hclk are asynchronous and meet only in two-flop synchronizers and the configuration and
# status handshakes. Each crossing is bounded to one clk period so that a handshake's data settles
# before its synchronized request, and the same-edge hold check does not apply.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous and enters only the two-flop reset synchronizer. Its wire is bounded to one
# clk period so that an assertion reaches the first stage within a cycle, and it has no hold
# check. The zero input delay only gives the bounded path a start.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
