# Repair round on the routed database

source flow/common.tcl
source flow/stage_report.tcl
read_db $build/routed.odb
set block [ord::get_db_block]
file mkdir $build/reports

# Time with the parasitics that flow/extract.tcl wrote, vias included, the same file at both corners. The extraction
# runs in a session of its own: in a trial that extracted in this session, the detailed router met 2.4 million
# violations in its first pass, and without the extraction one at 40% of that pass.
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/routed.spef
}

# Read the constraints only now. The port budgets count from the mean clock arrival, which the constraints take
# when they are read, and with the wires extracted it came out 55 ps later than with the earlier estimates in a
# trial, as sign-off takes it.
set ::clock_tree_built 1
setup_timing
report_stage eco_start

# Note every cell's master and place, to find what the round changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# Give each macro clock pin a buffer of its own beside the macro. A macro pin hung on a register leaf loads it with
# the pin and a wire of up to 50 um, which slowed the clock edge at that leaf's registers past 60 ps at the typical
# corner in a trial.
set clock_nets {}
foreach port {clk_main clk_ds} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]

        # Skip a pin that already has a net of its own
        set loads 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 1} continue
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name] \
            -buffer_name macro_clock_buffer_$macro_buffers -net_name macro_clock_$macro_buffers
        set buffer ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set buffer [$candidate getInst]
            }
        }
        if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
            fail "no buffer was inserted before $name"
        }

        # Stand the buffer 3 um out from the pin, clear of the 2 um halo, on the side that the pin faces
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
        set x [expr {$west ? [$box xMin] - [ord::microns_to_dbu 3.0] - [[$buffer getMaster] getWidth] : \
            [$box xMax] + [ord::microns_to_dbu 3.0]}]
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        incr macro_buffers
    }
}
puts "eco: $macro_buffers macro clock pins buffered"

# Move each clock leaf buffer of four registers or more that stands more than 20 um from their centre to that
# centre. The tree
# builder left the leaf of the grant queue's port registers 45 um away, beside the grant macro that they sit on,
# and its wire slowed their clock edge to 77 ps at TT against 60 ps (sign-off of the routed layout).
set moved_leaves 0
foreach net [$block getNets] {
    set driver ""
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        } else {
            incr others
        }
    }
    if {$driver eq "" || $others || [llength $sinks] < 4 || \
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set leaf [$driver getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    if {abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y) <= [ord::microns_to_dbu 20.0]} continue
    $leaf setLocation $centre_x $centre_y
    incr moved_leaves
    puts [format "eco: %s moved %.1f um to its %d registers" [$leaf getName] \
        [ord::dbu_to_microns [expr {abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y)}]] [llength $sinks]]
}
puts "eco: $moved_leaves clock leaf buffers moved"

# Take the doubled width off every net whose rule doubles it on M6 and that has an M6 wire, and route it again.
# The deck does not allow an M6 wire whose width is an even multiple of the minimum (M6.W.3), and sign-off of a
# trial found such wires on the clock trunks. The doubled spacing stays.
create_ndr -name clock_trunk_spacing -spacing {M5:M6 *2}
set spacing_rule [$block findNonDefaultRule clock_trunk_spacing]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set rerouted_trunks {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    set m6_rule [$rule getLayerRule $m6]
    if {$m6_rule eq "NULL" || [$m6_rule getWidth] <= [$m6 getWidth]} continue
    set on_m6 0
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
                set on_m6 1
            }
        }
    }
    if {$on_m6} {
        $net setNonDefaultRule $spacing_rule
        lappend rerouted_trunks $net
    }
}
puts "eco: [llength $rerouted_trunks] clock trunk nets lose the doubled width on M6"

# Repair slew and capacitance, then setup, then hold at both corners with a margin
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Legalize only new and resized cells, each kept one site clear of its neighbours. In the round on the frozen
# layout a cell legalized against a register of the fragmenter's message queue left that register's D pin without
# an access point, and the detailed router stopped on it (DRT-1231).
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    } elseif {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        lappend changed_cells $name
    }
}
puts "eco: [llength $changed_cells] new or resized cells to legalize"
if {[llength $changed_cells]} {
    set_placement_padding -instances [get_cells $changed_cells] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}

# Remove the wires of every net on a new, resized or moved cell, and of the trunk nets above, so that they are
# routed again
set changed_nets [dict create]
foreach net $rerouted_trunks {
    dict set changed_nets [$net getName] $net
}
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
# The router can stop on a pin of an untouched net that has no access point left (DRT-1231), as it did on the
# frozen layout after its second pass. Remove that net's wires too and route again, up to five times.
# A layout that needs no repair is not routed again.
set_thread_count $::env(THREADS)
for {set attempt 1} {[dict size $changed_nets] > 0} {incr attempt} {
    if {![catch {tee -variable messages [list detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1]} error]} {
        break
    }
    if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $messages -> pin_name]} {
        fail "detailed routing of the repair round stopped: $error"
    }
    set blocked_pin [$block findITerm $pin_name]
    if {$blocked_pin eq "NULL" || [$blocked_pin getNet] eq "NULL"} {
        fail "detailed routing stopped on $pin_name, which is not a connected pin"
    }
    set blocked_net [$blocked_pin getNet]
    if {[$blocked_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$blocked_net getWire]
    }
    puts "eco: $pin_name had no access point, so [$blocked_net getName] is routed again"
}
if {[dict size $changed_nets]} {
    set violations [drt::detailed_route_num_drvs]
    puts "eco: $violations violations after detailed routing, listed in $build/reports/eco_drc.rpt"
} else {
    puts "eco: nothing to repair, so the routes stand"
}
if {![design_is_routed]} {
    fail "some nets are not routed after the repair round"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
write_db $build/eco.odb

# The final stage reports timing with the new routes extracted
