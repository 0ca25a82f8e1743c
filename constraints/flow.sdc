# Redshank-UTC flow constraints

source constraints/func.sdc

# Free the scan controls, so that placement and repair also see the shift paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Scan controls
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$main_clock -max 340 $scan_controls
set_input_delay {*}$main_clock -min 0 $scan_controls

# The scan controls change only in test, at the 100 MHz shift clock, and reach registers of both clocks. Bound
# them to the shift period less its 4.0 ns outside share, so that repair builds their buffer trees without
# holding them to clk_main, and cut hold, which no capture at speed needs.
set_max_delay -ignore_clock_latency 6000 -from $scan_controls
set_false_path -hold -from $scan_controls

# Limit fanout in the flow, so that repair builds buffer trees for scan_en and other wide nets, not chains.
set_max_fanout 24 [current_design]
