# Global placement

source flow/common.tcl
read_db $build/scan.odb
setup_timing
check_constraints

# Place for timing and routability
# With TIMING_DRIVEN at 0 the placer skips its timing reweights, which take most of the stage's time. CI places
# so, because its checks judge no slack.
if {$::env(TIMING_DRIVEN)} {
    global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
        -timing_driven_net_reweight_overflow {64 29}
} else {
    global_placement -density 0.62 -routability_driven -pad_left 1 -pad_right 1
}

# Buffer ports and repair nets
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
report_design_area
write_db $build/global_place.odb
