# Clock domain crossings

# First stages of the two-flop synchronizers clocked by a clock
proc synchronizer_inputs {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match */first_stage*/D [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "no synchronizer is clocked by $clock"
    }
    return $pins
}
set main_synchronizers [synchronizer_inputs clk_main]
set ds_synchronizers [synchronizer_inputs clk_ds]

# The grant queue's Gray pointers and reset handshake flags cross through two-flop synchronizers. Bound each crossing
# to one clk_main period so that a pointer never skews by more than one step, and cut hold, which the clocks' phase
# makes meaningless.
set_max_delay -ignore_clock_latency 964.5 -from [get_clocks clk_ds] -to $main_synchronizers
set_false_path -hold -from [get_clocks clk_ds] -to $main_synchronizers
set_max_delay -ignore_clock_latency 964.5 -from [get_clocks clk_main] -to $ds_synchronizers
set_false_path -hold -from [get_clocks clk_main] -to $ds_synchronizers
