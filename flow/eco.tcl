# Timing ECO round

source flow/common.tcl
source flow/stage_report.tcl
read_db $build/final.odb
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]

# Time with the parasitics of the last sign-off run, which extracts them afresh
set parasitics build/signoff/redshank_utc/parasitics
foreach {corner name} {slow SS fast FF} {
    if {![file exists $parasitics/$name.spef]} {
        fail "no sign-off parasitics $parasitics/$name.spef; run signoff first"
    }
    read_spef -corner $corner $parasitics/$name.spef
}
report_stage eco_start

# Stop unless violations remain
set violations 0
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
    incr violations [llength $paths]
}
if {$violations == 0} {
    puts "eco: no violations remain, so no round is run"
    exit 0
}
puts "eco: $violations endpoints violate, running a round"

# Note every cell's master and place, to find what the round changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair with the routes held, then legalize only new and resized cells
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}

# Remove the wires of every net on a new, resized or moved cell, so that they are routed again
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Route, fill and check
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
if {[drt::detailed_route_num_drvs] != 0} {
    fail "the ECO routing left [drt::detailed_route_num_drvs] violations"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
write_db $build/eco.odb
