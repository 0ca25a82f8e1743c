# Detailed placement

source flow/common.tcl
read_db $build/global_place.odb
setup_timing
check_constraints

# Legalize
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies

# Report slow-corner timing
estimate_parasitics -placement
foreach clock {clk_main clk_ds} {
    set paths [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 1]
    puts [format "placed: %s worst setup slack %.1f ps" $clock [get_property [lindex $paths 0] slack]]
}
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area
write_db $build/placed.odb
