# A pass of the repair round on a routed database

# The round runs twice. The first pass (ECO_SOURCE=routed) reads the routed database, and the second
# (ECO_SOURCE=eco_first) the first pass's routed result, each with its own extraction. The clock edits below find
# nothing left to do in the second pass, which repairs what the first pass's edits and routing changed: in the
# closure rebuild, the driver copies of the first pass moved the launching clock of registers into a packet buffer
# macro, which the first pass could not see before its own routing was extracted, and hold at FF read -1.5 ps.
source flow/common.tcl
source flow/stage_report.tcl
set source_stage $::env(ECO_SOURCE)
read_db $build/$source_stage.odb
set block [ord::get_db_block]
file mkdir $build/reports

# Time with the parasitics that flow/extract.tcl wrote, vias included, the same file at both corners. The extraction
# runs in a session of its own: in a trial that extracted in this session, the detailed router met 2.4 million
# violations in its first pass, and without the extraction one at 40% of that pass.
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/$source_stage.spef
}

# Read the constraints only now. The port budgets count from the mean clock arrival, which the constraints take
# when they are read, and with the wires extracted it came out 55 ps later than with the earlier estimates in a
# trial, as sign-off takes it.
set ::clock_tree_built 1
setup_timing
report_stage eco_start_$source_stage

# Note every cell's master and place, to find what the round changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers

# Follow the changes for the incremental route, which may end with a little overflow. Without -allow_congestion
# here, the router's updates during the repairs rip up every net through a congested gcell until no overflow is left:
# in the second rebuild of release 1.2 the hold repair's update stopped the round on GRT-0232 (routing congestion
# too high), and in the global route stage the same rip-up detoured a clock trunk net.
global_route -start_incremental -allow_congestion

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

# Give a clock tree load a driver of its own where the wire to it is the slow part of its branch. The tree builder
# stands a latency-balancing delay buffer beside its parent, and in the closure rebuild one such buffer drove four
# leaf buffers up to 66 um apart on one net: the wires to two of them took 24 and 23 ps at FF, as much as at SS, since
# wire delay does not scale with the corner. Their branches, the ingress parser's lane clock gates and the packet
# buffer's first capture gates, were then the latest registers at FF, and made the clock's FF skew 54 ps against
# 50. The balanced tree nets' own wires reach 17 ps at most. A load whose wire takes more than 20 ps at FF gets a
# copy of its driver, fed from the same net and stood beside it, so that the long wire carries that load alone.
# The copy's net takes a stem of its own, since the SPEF reader takes the nodes of a net that has a cell's name for
# pins of that cell and drops them (STA-1652).
proc fast_clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ fast \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}
proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
sta::worst_slack_cmd max
set splits {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set tree_loads 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set tree_loads 0
            }
        }
    }
    if {$driver eq "" || [llength $loads] < 2 || !$tree_loads || \
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set driver_arrival [fast_clock_arrival [iterm_pin $driver]]
    if {$driver_arrival eq ""} continue
    set slow_loads {}
    foreach load $loads {
        set arrival [fast_clock_arrival [iterm_pin $load]]
        if {$arrival ne "" && $arrival - $driver_arrival > 20.0} {
            lappend slow_loads [list $load [expr {$arrival - $driver_arrival}]]
        }
    }
    if {[llength $slow_loads] == [llength $loads]} {
        set slow_loads [lrange $slow_loads 1 end]
    }
    foreach entry $slow_loads {
        lappend splits [list $net $driver {*}$entry]
    }
}
set split_nets {}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set index 0
foreach entry $splits {
    lassign $entry net driver load wire
    while {[$block findInst clock_split_$index] ne "NULL" || [$block findNet clock_split_net_$index] ne "NULL"} {
        incr index
    }
    set original [$driver getInst]
    set copy [odb::dbInst_create $block [$original getMaster] clock_split_$index]
    set copy_net [odb::dbNet_create $block clock_split_net_$index]
    $copy_net setSigType CLOCK
    if {$trunk_rule ne "NULL"} {
        $copy_net setNonDefaultRule $trunk_rule
    }
    [$copy findITerm A] connect [[$original findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $load disconnect
    $load connect $copy_net
    lassign [$original getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend split_nets $net
    puts [format "eco: %s/%s driven by a copy of %s, whose wire to it took %.1f ps at FF" \
        [[$load getInst] getName] [[$load getMTerm] getName] [$original getName] $wire]
}
puts "eco: [llength $split_nets] clock tree loads given a driver of their own"

# Take the doubled width off every net whose rule doubles it on M6 and that has an M6 wire, and route it again.
# The deck does not allow an M6 wire whose width is an even multiple of the minimum (M6.W.3), and sign-off of a
# trial found such wires on the clock trunks. The doubled spacing stays.
if {[$block findNonDefaultRule clock_trunk_spacing] eq "NULL"} {
    create_ndr -name clock_trunk_spacing -spacing {M5:M6 *2}
}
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

# Estimate the nets that the repairs change from the placement, where they would otherwise time them with wire load
# models (EST-0027). Only the source is set, so that every other net keeps its extracted wires, as repair_timing
# itself does on a routed design. Neither estimate_parasitics followed by a second read of the SPEF file, which
# misses the loads that the clock edits moved (STA-1651), nor an estimate before those edits, on which the repairs
# stop (EST-0104), serves here.
est::set_parasitics_src placement

# Repair slew and capacitance with a margin of 10%, then setup, then hold at both corners with a margin. Without
# the margin, sign-off read 327.9 ps of slew against 320 ps on two pins of the ingress parser in the first rebuild of
# release 1.2, whose round had repaired slew to the limit on its own extraction.
#
# Hold is repaired to 8 ps so that 5 ps stay for timing at the chip level: with a margin of 5 ps, release 1.2's
# passes reached 5.0 and 5.1 ps on this estimate and kept 3.3 and 3.9 ps after their own routing and extraction.
# On release 1.2's routed database, a margin of 8 ps gave 8.0 ps at FF in the final stage, with 125 hold buffers
# in place of 17, 102 more cells in the final layout and setup unchanged.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 8

# Legalize only new and resized cells, each kept one site clear of its neighbours. In the round on the frozen
# layout a cell legalized against a register of the fragmenter's message queue left that register's D pin without
# an access point, and the detailed router stopped on it (DRT-1231). The padding is set on the database objects:
# set_placement_padding finds cells by name through STA, and missed the clock buffers whose names hold an escaped
# slash (STA-0349).
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    } elseif {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        dpl::set_padding_inst $inst 1 1
        incr changed_cells
    }
}
puts "eco: $changed_cells new, resized or moved cells to legalize, each padded by a site"
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}

# Remove the wires of every net on a new, resized or moved cell, of the trunk nets above and of the nets that lost a
# load to a driver's copy, so that they are routed again
set changed_nets [dict create]
foreach net [concat $rerouted_trunks $split_nets] {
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

# Let the rerouted nets end with a little overflow and print its table, which the detailed router then clears or
# reports as violations. In the second pass of release 1.2, 55 rerouted nets left an overflow of 1 on M2, and the
# stock stop (GRT-0116) ended the round there.
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion_${source_stage}_eco.rpt

# Save the stage. Detailed routing runs in sessions of its own (flow/eco_route.tcl): in the release run the
# router stopped here on DRT-1231, and a second attempt in the same session began with the stopped attempt's state
# and left 77 of its violations.
set file [open $build/eco_nets.txt w]
puts $file [dict size $changed_nets]
close $file
write_db $build/eco_placed.odb
