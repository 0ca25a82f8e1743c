# Global routing

source flow/common.tcl
source flow/stage_report.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
setup_timing estimate_parasitics -placement
check_constraints
file mkdir $build/reports

# Route signals on M2 to M7 and clocks on M5 and M6, as set with the timing set-up. The M7 bands are routing
# obstructions from the floorplan and stay in place. A quarter of each layer is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access

# Route, and stop on any overflow that the router leaves
proc route_and_judge {args} {
    set failed [catch {tee -variable messages [concat global_route $args]} error]
    set overflow -1
    foreach line [split $messages "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} [string trim $line] -> total]} {
            set overflow $total
        }
    }
    if {$failed} {
        fail "global routing did not converge: $error"
    }
    if {$overflow != 0} {
        fail "global routing left an overflow of $overflow, or its summary could not be read"
    }
    puts "global route: no overflow"
}
route_and_judge -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# Reroute the nets that a repair changed. The incremental router prints no summary, so its overflow is judged by
# the congestion report, which it writes only where gcells overflow.
proc reroute_and_judge {report} {
    global build
    file delete $build/reports/$report
    if {[catch {global_route -end_incremental -congestion_report_file $build/reports/$report} error]} {
        fail "incremental global routing failed: $error"
    }
    if {[file exists $build/reports/$report] && [file size $build/reports/$report] > 0} {
        fail "incremental global routing left overflow, listed in $build/reports/$report"
    }
    puts "global route: no overflow after rerouting"
}

# Report with global route parasitics, the port budgets counted from the clock arrival over the routes
setup_timing estimate_parasitics -global_routing
report_stage global_route_initial

# Repair slew, capacitance and timing with the routes, rerouting only the nets that moved. Hold is repaired to a
# margin of 10 ps: the frozen run lost 7 ps of hold at FF between the tree stage's estimate and extraction, and
# sign-off wants 5 ps left for timing at the chip level (doc/plan.rst, clock tree). The design is not routed
# again from scratch, because a second full route of the routed design detoured critical nets in a trial.
repair_design -slew_margin 35 -cap_margin 35
global_route -start_incremental
detailed_placement
reroute_and_judge congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
reroute_and_judge congestion_repair_timing.rpt

# Check antennas and repair any with diodes; the kit's LEF has no antenna rules, so none are expected
if {[check_antennas]} {
    repair_antennas
    check_placement -verbose
    if {[check_antennas]} {
        fail "antenna violations remain after repair"
    }
}

# Check, report and write the stage
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_stage global_route
write_guides $build/route.guide
write_db $build/grouted.odb
