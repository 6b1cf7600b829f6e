# Interfaces

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# sorter records
set_input_delay {*}$core -max $budget(rec) [get_ports rec_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports rec_* -filter "direction == input"]
set_output_delay {*}$core -max $budget(rec) [get_ports rec_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports rec_* -filter "direction == output"]

# codebook stream
set_input_delay {*}$core -max $budget(cb) [get_ports cb_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports cb_* -filter "direction == input"]
set_output_delay {*}$core -max $budget(cb) [get_ports cb_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports cb_* -filter "direction == output"]

# residual stream
set_input_delay {*}$core -max $budget(res) [get_ports res_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports res_* -filter "direction == input"]
set_output_delay {*}$core -max $budget(res) [get_ports res_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports res_* -filter "direction == output"]

# colors to the blender
set_input_delay {*}$core -max $budget(col) [get_ports col_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports col_* -filter "direction == input"]
set_output_delay {*}$core -max $budget(col) [get_ports col_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports col_* -filter "direction == output"]

# AHB-Lite and its reset
set_input_delay {*}$fabric -max $budget(ahb) [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay {*}$fabric -max $budget(ahb) [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# core reset
# rst_n is asynchronous and reaches only the reset synchronizer: bound its wire to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no clock edge to hold against.
set_false_path -hold -from [get_ports rst_n]

# scan chains
# Chains 0 to 14 hold clk flip-flops and chain 15 the hclk flip-flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $budget(scan) $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $budget(scan) $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $budget(scan) [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $budget(scan) [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
