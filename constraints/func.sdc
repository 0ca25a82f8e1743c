# Redshank-UTC functional mode

# clk_main: main clock, 1.0368 GHz
create_clock -name clk_main -period 964.5 [get_ports clk_main]
set_clock_uncertainty -setup 28.94 [get_clocks clk_main]
set_clock_uncertainty -hold 8 [get_clocks clk_main]

# clk_ds: downstream recovered clock, 777.6 MHz
create_clock -name clk_ds -period 1286.0 [get_ports clk_ds]
set_clock_uncertainty -setup 38.58 [get_clocks clk_ds]
set_clock_uncertainty -hold 8 [get_clocks clk_ds]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates: 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have only a typical view, so they are derated by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk_main]
set ds_clock [at_mean_arrival clk_ds]

# West edge: ingress and status, 340 ps outside
set west_inputs [get_ports {ing_tdata[*] ing_tkeep[*] ing_tlast ing_tdest[*] ing_tuser[*] ing_tvalid sts_tready}]
set west_outputs [get_ports {ing_tready sts_tdata[*] sts_tlast sts_tvalid}]
set_input_delay {*}$main_clock -max 340 $west_inputs
set_input_delay {*}$main_clock -min 0 $west_inputs
set_output_delay {*}$main_clock -max 340 $west_outputs
set_output_delay {*}$main_clock -min 0 $west_outputs

# North edge: grants, 580 ps outside
set north_inputs [get_ports {gnt_data[*] gnt_valid}]
set north_outputs [get_ports gnt_ready]
set_input_delay {*}$ds_clock -max 580 $north_inputs
set_input_delay {*}$ds_clock -min 0 $north_inputs
set_output_delay {*}$ds_clock -max 580 $north_outputs
set_output_delay {*}$ds_clock -min 0 $north_outputs

# East edge: PHY, 480 ps outside
set east_inputs [get_ports {phy_frame_sync phy_frame_num[*]}]
set east_outputs [get_ports {phy_data[*] phy_valid phy_first phy_last phy_first_lane[*] phy_last_lane[*] phy_burst_en}]
set_input_delay {*}$main_clock -max 480 $east_inputs
set_input_delay {*}$main_clock -min 0 $east_inputs
set_output_delay {*}$main_clock -max 480 $east_outputs
set_output_delay {*}$main_clock -min 0 $east_outputs

# Scan chains, in their own clocks: 340 ps outside
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main_clock -max 340 $main_scan_inputs
set_input_delay {*}$main_clock -min 0 $main_scan_inputs
set_output_delay {*}$main_clock -max 340 $main_scan_outputs
set_output_delay {*}$main_clock -min 0 $main_scan_outputs
set_input_delay {*}$ds_clock -max 340 [get_ports {scan_in[8]}]
set_input_delay {*}$ds_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ds_clock -max 340 [get_ports {scan_out[8]}]
set_output_delay {*}$ds_clock -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets, each given its own domain's clock so that no endpoint is left unclocked
set_input_delay {*}$main_clock -max 340 [get_ports rst_main_n]
set_input_delay {*}$main_clock -min 0 [get_ports rst_main_n]
set_input_delay {*}$ds_clock -max 340 [get_ports rst_ds_n]
set_input_delay {*}$ds_clock -min 0 [get_ports rst_ds_n]

# The resets are asynchronous at the pins and enter through reset synchronizers, and rst_main_n also sets the
# burst enable flop directly. Bound them to one clk_main period and cut the hold check, which has no meaning here.
set_max_delay -ignore_clock_latency 964.5 -from [get_ports {rst_main_n rst_ds_n}]
set_false_path -hold -from [get_ports {rst_main_n rst_ds_n}]

# Crossings between clk_main and clk_ds
source constraints/crossings.sdc
