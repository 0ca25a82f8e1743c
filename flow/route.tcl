# Detailed routing

source flow/common.tcl
source flow/stage_report.tcl
read_db $build/grouted.odb
set ::clock_tree_built 1
setup_timing
file mkdir $build/reports

# Route with the thread count pinned for the run, from the guides of the global router
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
    -drc_report_iter_step 10 -verbose 1

# Count what the router leaves. Violations do not stop the stage, so that the routed database exists for the
# repair round and for sign-off, whose DRC judges the layout; an unrouted net does.
set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations after detailed routing, listed in $build/reports/route_drc.rpt"
if {![design_is_routed]} {
    fail "some nets are not routed"
}

# Check antennas; the kit's LEF has no antenna rules, so none are expected
if {[check_antennas -report_file $build/reports/route_antennas.rpt]} {
    fail "antenna violations after detailed routing, listed in $build/reports/route_antennas.rpt"
}

# Fill every row gap, then check placement and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# Write the stage before extraction, which drops the router's patches
write_db $build/routed.odb

# Report with extracted parasitics. The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/route.spef
}

# Read the constraints again, so that the port budgets count from the extracted clock arrival
setup_timing
report_stage route
