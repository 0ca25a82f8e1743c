# Detailed routing of the repair round, one attempt a session

# The router can stop on DRT-1231, a pin without an access point, on a net that the round did not touch. In the
# release run it stopped on the scan enable pin of a fragmenter register, and no cell within 3 um of that register
# had been added, resized or moved by the round; a second attempt in the same session began with the stopped
# attempt's state and left 77 violations that it never cleared (runs/release-1.0.rst). So an attempt that stops
# removes the wires of the stopped pin's net, writes the database and exits with status 3, and the next attempt
# starts from that database in a new session (flow/backend.mk), at most five attempts in all.
source flow/common.tcl
source flow/stage_report.tcl
set attempt $::env(ECO_ATTEMPT)
set output_stage $::env(ECO_OUTPUT)
read_db [expr {$attempt == 1 ? "$build/eco_placed.odb" : "$build/eco_retry.odb"}]
set block [ord::get_db_block]
file mkdir $build/reports

# A round that changed nothing is not routed again
set file [open $build/eco_nets.txt]
set nets_to_route [string trim [read $file]]
close $file
if {$nets_to_route > 0} {
    set_thread_count $::env(THREADS)
    set command [list detailed_route -output_drc $build/reports/${output_stage}_drc.rpt -verbose 1]
    if {[catch {tee -variable messages $command} error]} {
        if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $messages -> pin_name]} {
            fail "detailed routing of the repair round stopped in attempt $attempt: $error"
        }
        set blocked_pin [$block findITerm $pin_name]
        if {$blocked_pin eq "NULL" || [$blocked_pin getNet] eq "NULL"} {
            fail "detailed routing stopped on $pin_name, which is not a connected pin"
        }
        set blocked_net [$blocked_pin getNet]
        if {[$blocked_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$blocked_net getWire]
        }
        write_db $build/eco_retry.odb
        puts "eco route: attempt $attempt stopped, $pin_name had no access point, so [$blocked_net getName] is\
            routed again in a new session"
        exit 3
    }
    set violations [drt::detailed_route_num_drvs]
    puts "eco route: attempt $attempt, $violations violations after detailed routing, listed in\
        $build/reports/${output_stage}_drc.rpt"
} else {
    puts "eco route: nothing to repair, so the routes stand"
}
if {![design_is_routed]} {
    fail "some nets are not routed after the repair round"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
write_db $build/$output_stage.odb

# The final stage reports timing with the new routes extracted
