# Redshank-UTC scan shift mode

# Shift clocks, 100 MHz on both clock ports
create_clock -name clk_main -period 10000 [get_ports clk_main]
create_clock -name clk_ds -period 10000 [get_ports clk_ds]
set_clock_uncertainty -setup 300 [get_clocks {clk_main clk_ds}]
set_clock_uncertainty -hold 8 [get_clocks {clk_main clk_ds}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the chains in shift and the burst enable off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# clk_main ports, 4.0 ns outside
set main_inputs [get_ports {ing_tdata[*] ing_tkeep[*] ing_tlast ing_tdest[*] ing_tuser[*] ing_tvalid sts_tready
    phy_frame_sync phy_frame_num[*] rst_main_n
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_outputs [get_ports {ing_tready sts_tdata[*] sts_tlast sts_tvalid
    phy_data[*] phy_valid phy_first phy_last phy_first_lane[*] phy_last_lane[*] phy_burst_en
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main_clock -max 4000 $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max 4000 $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

# clk_ds ports, 4.0 ns outside
set ds_inputs [get_ports {gnt_data[*] gnt_valid rst_ds_n scan_in[8]}]
set ds_outputs [get_ports {gnt_ready scan_out[8]}]
set_input_delay {*}$ds_clock -max 4000 $ds_inputs
set_input_delay {*}$ds_clock -min 0 $ds_inputs
set_output_delay {*}$ds_clock -max 4000 $ds_outputs
set_output_delay {*}$ds_clock -min 0 $ds_outputs

# The tester holds both resets high through shift. A reset in shift would clear the chains, whose flops reset
# synchronously, and the bound of one clk_main period that the resets carry in functional operation cannot be met
# from the 4.0 ns that the shift budget leaves outside.
set_case_analysis 1 [get_ports {rst_main_n rst_ds_n}]

# Crossings between clk_main and clk_ds
source constraints/crossings.sdc
