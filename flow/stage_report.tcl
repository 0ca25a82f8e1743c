# Stage figures

# Print the worst and total negative slack of each path group at each corner, then cells and area. Every line
# starts with "figures:" so that the run table can be filled from the logs.
proc report_stage {stage} {
    set block [ord::get_db_block]
    foreach corner {slow fast} {
        foreach group {clk_main clk_ds {path delay} asynchronous} {
            set line [format "figures: %s %s %-12s" $stage $corner [string map {" " _} $group]]
            set found 0
            foreach {check side} {setup max hold min} {

                # Read each list of paths before the next search, which frees it
                set paths [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
                set total 0.0
                foreach path $paths {
                    set total [expr {$total + [get_property $path slack]}]
                }
                set violations [llength $paths]
                set worst [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side \
                    -group_path_count 1 -sort_by_slack]
                if {![llength $worst]} {
                    append line [format " %s -" $check]
                    continue
                }
                set found 1
                append line [format " %s wns %.1f tns %.1f (%d)" $check [get_property [lindex $worst 0] slack] \
                    $total $violations]
            }
            if {$found} {
                puts $line
            }
        }
    }

    # Cells without fill, taps and macros, and the utilization of the core
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts [format "figures: %s cells %d cell_area %.1f utilization %.1f%%" $stage $cells $cell_area \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
