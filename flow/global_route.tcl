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

# Reroute the nets that a repair changed, and only those. The router's own stop on overflow would rip up and
# reroute every net that crosses a congested gcell: in the second rebuild of release 1.2 that took the clk_main port
# net, a trunk net held to M5 and M6 at double spacing whose pins had not moved, around the die's lower half, so its
# cap rose from 27.8 to 44.7 fF, the gated branch of clk_main arrived 57 ps later at FF, and 4,442 endpoints missed
# hold by up to 49.8 ps. So the rerouted nets may end with a little overflow, which the detailed router clears or
# reports as violations, and the overflow is read from the router's table and held to a bound.
set reroute_overflow_limit 40
proc reroute_and_judge {report} {
    global build reroute_overflow_limit
    file delete $build/reports/$report
    if {[catch {tee -variable messages [list global_route -end_incremental -allow_congestion -verbose \
            -congestion_report_file $build/reports/$report]} error]} {
        fail "incremental global routing failed: $error"
    }
    set overflow -1
    foreach line [split $messages "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$} [string trim $line] -> total]} {
            set overflow $total
        }
    }
    if {$overflow < 0} {
        fail "incremental global routing printed no overflow table"
    }
    if {$overflow > $reroute_overflow_limit} {
        fail "incremental global routing left an overflow of $overflow, over $reroute_overflow_limit"
    }
    puts "global route: overflow $overflow after rerouting (limit $reroute_overflow_limit)"
}

# Route length of every clock net, from its guides, in database units
proc clock_route_lengths {} {
    set lengths [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set length 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            incr length [expr {[$box dx] + [$box dy]}]
        }
        dict set lengths [$net getName] $length
    }
    return $lengths
}

# Clock nets whose routes grew during a repair, as a list of {name before after}, the largest growth first
proc grown_clock_routes {before} {
    set after [clock_route_lengths]
    set grown {}
    set changed 0
    dict for {name length} $before {
        if {![dict exists $after $name] || [dict get $after $name] == $length} continue
        incr changed
        if {[dict get $after $name] > $length} {
            lappend grown [list $name $length [dict get $after $name]]
        }
    }
    set grown [lsort -decreasing -integer -command {apply {{a b} {
        expr {([lindex $a 2] - [lindex $a 1]) - ([lindex $b 2] - [lindex $b 1])}}}} $grown]
    puts "global route: $changed clock nets routed again, [llength $grown] of them longer; the longest growths:"
    foreach entry [lrange $grown 0 9] {
        puts "  [lindex $entry 0] [lindex $entry 1] -> [lindex $entry 2]"
    }
    return $grown
}

# Report with global route parasitics, the port budgets counted from the clock arrival over the routes
setup_timing estimate_parasitics -global_routing
report_stage global_route_initial

# Repair slew, capacitance and timing with the routes, rerouting only the nets that moved. Hold is repaired to a
# margin of 10 ps: the frozen run lost 7 ps of hold at FF between the tree stage's estimate and extraction, and
# sign-off wants 5 ps left for timing at the chip level (doc/plan.rst, clock tree). The design is not routed
# again from scratch, because a second full route of the routed design detoured critical nets in a trial. The
# router follows the changes from before each repair, so that every net that a repair makes or changes is rerouted.
#
# The tree's cells are held in place while the repairs legalize their buffers, so that no trunk net is rerouted;
# their placement status is restored before the stage is written.
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend tree_cells $inst
            $inst setPlacementStatus FIRM
            break
        }
    }
}
puts "global route: [llength $tree_cells] clock tree cells held in place during the repairs"
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set initial_clock_routes [clock_route_lengths]

# Stop if a trunk net's route grew by more than a quarter and 20 um, measured over its global route cells as the
# sum of their sides. The router reroutes trunk nets beside the moved cells even with the tree held in place, by a
# few gcells either way; the detour that this stage had before took the clk_main port net 60% longer.
proc judge_clock_routes {before} {
    global trunk_rule
    set detoured {}
    foreach entry [grown_clock_routes $before] {
        lassign $entry name length after
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            fail "clock net $name not found after rerouting"
        }
        if {$trunk_rule ne "NULL" && [$net getNonDefaultRule] eq $trunk_rule
                && $after - $length > 20 * [[ord::get_db_block] getDbUnitsPerMicron]
                && $after > 1.25 * $length} {
            lappend detoured "$name $length -> $after"
        }
    }
    if {[llength $detoured] > 0} {
        fail "clock trunk nets detoured during the repairs: [join $detoured {; }]"
    }
}

global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 35
detailed_placement
reroute_and_judge congestion_repair_design.rpt
judge_clock_routes $initial_clock_routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
reroute_and_judge congestion_repair_timing.rpt
judge_clock_routes $initial_clock_routes
foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}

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
