# Clock tree synthesis

source flow/common.tcl
source flow/stage_report.tcl
read_db $build/stitched.odb
setup_timing
check_constraints
set block [ord::get_db_block]

# Detach the macros' clock pins. The tree builder would give them a tree of their own, clocked well before the
# registers, so they are hung on the register tree afterwards.
set clock_ports {clk_main clk_ds}
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        set port [lsearch -inline -all $ports clk_*]
        if {[llength $port] == 1 && $port in $clock_ports} {
            $iterm disconnect
            lappend detached [list $iterm $port]
        }
    }
}
puts "cts: [llength $detached] macro clock pins detached"
if {[llength $detached] != 11} {
    fail "expected 11 macro clock pins on clk_main and clk_ds, found [llength $detached]"
}

# Build both trees from SLVT buffers of x4 to x12 under an x24 root. With the builder's own choice every tree
# buffer was a BUFx24 (2,263 of them), and clk_main spread over 102 ps at SS; these took the spread to 65 ps and
# the mean insertion from 425 to 353 ps in a trial on the frozen placement, for about 2,900 more SLVT cells. Clock
# wires are estimated on M5, where the trees are routed. The builder balances each clock gate's branch against the
# free branches by its own latency balancing; its level balancing changes nothing with sink clustering on.
clock_tree_synthesis -sink_clustering_enable -apply_ndr none -repair_clock_nets \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL

# Walk a tree from its port and collect its nets, below the clock gates too where asked
proc tree_nets {port through_gates} {
    global block
    set nets {}
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|CKINV|INV)} $master] && !($through_gates && [string match ICG* $master])} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Route the trunk, the nets that feed only tree buffers and clock gates, at double spacing on M5 and M6. The wires
# keep their width: the kit allows only rectangles on these layers, a double-width M5 wire that meets a via forms an
# L (Rect Only markers on M5 in a trial), and a double-width M6 wire breaks M6.W.3, whose width may not be an even
# multiple of the minimum (sign-off of a trial).
create_ndr -name clock_trunk -spacing {M5:M6 *2}
set trunk 0
foreach port $clock_ports {
    foreach net [tree_nets $port 1] {
        set loads 0
        set trunk_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                incr trunk_loads
            }
        }
        if {$loads > 0 && $loads == $trunk_loads} {
            $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
            incr trunk
        }
    }
}
puts "cts: $trunk trunk nets at double spacing"

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Time against the built tree. The SDC is read again so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
setup_timing estimate_parasitics -placement

# Late arrival of a clock at a register clock pin, in ps, or nothing where another clock reaches it
proc clock_arrival {pin clock} {

    # Bring the arrivals up to date first, since a pin may have been connected since the last search
    sta::worst_slack_cmd max
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Registers that launch data into a macro pin, through at most seven gates and buffers
proc launching_registers {pin} {
    set found {}
    set frontier [list $pin]
    for {set depth 0} {$depth < 8 && [llength $frontier] && [llength $frontier] < 200} {incr depth} {
        set next {}
        foreach load $frontier {

            # Skip a pin without a net, such as the detached clock pin of the macro itself
            set net [get_nets -quiet -of_objects $load]
            if {$net in {"" NULL}} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
                if {[llength $clock_pin]} {
                    lappend found $clock_pin
                } else {
                    lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Give each macro clock pin a buffer of its own, fed from an ungated net of its clock within 60 um. A macro pin hung
# straight on a register leaf loads it with the pin and a wire of up to 50 um, which slowed the clock edge at that
# leaf's registers past 60 ps at the typical corner in the frozen run. The buffer stands beside the driver of the
# chosen net, so the long wire is on its own net. The net chosen brings the macro's clock closest to 30 ps ahead
# of the registers that launch its inputs, counting the buffer and about 0.4 ps for each micron of wire. The early
# clock takes most of the macro's 50 ps hold requirement, so that it needs few hold buffers, and it costs the
# short paths into the macro little setup slack.
set macro_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# Choose the buffered net of a clock's tree within 60 um of a point whose driver, plus the buffer and its wire, comes
# closest to a target arrival. Returns the net, its driver, the distance and the estimated arrival.
proc closest_net {port x y target buffer_delay} {
    set best {}
    set best_cost 1e18
    foreach net [tree_nets $port 0] {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || [regexp {^macro_(clock|pin)_buffer_} [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$distance > 60.0} continue
        set driver_arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $port]
        if {$driver_arrival eq ""} continue
        set estimate [expr {$driver_arrival + $buffer_delay + 0.4 * $distance}]
        if {abs($estimate - $target) < $best_cost} {
            set best [list $net $driver $distance $estimate]
            set best_cost [expr {abs($estimate - $target)}]
        }
    }
    if {![llength $best]} {
        fail "no buffered net of $port within 60 um of ($x, $y)"
    }
    return $best
}

# Feed a macro clock buffer from a net and stand it beside that net's driver
proc feed_buffer {buffer net driver} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Stand a buffer 3 um out from a macro pin, clear of the 2 um halo, on the side of the macro that the pin faces
proc stand_by_pin {buffer iterm} {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
    set x [expr {$west ? [$box xMin] - [ord::microns_to_dbu 3.0] - [[$buffer getMaster] getWidth] : \
        [$box xMax] + [ord::microns_to_dbu 3.0]}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
}

# Add the buffers, aiming with an estimate of 30 ps for the pair. Each macro clock pin gets two: the first stands
# beside the driver of the tree net that feeds it and drives a trunk net, at double spacing, to the second, which
# stands beside the pin and drives it alone. The router takes the trunk nets, which feed only buffers, to M5 and
# M6, as the clock estimate assumes, and a net that feeds a clock pin to the signal layers. In release 1.3 a single
# buffer drove the pin over 56 um: the net was routed on M2 and M3 with 31 vias, took 146 ps at SS with 332 ps of
# slew at the pin, and clocked the macro 100 ps after the register mean against 6 ps at the tree stage.
set macro_buffers {}
foreach entry $detached {
    lassign $entry iterm port
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Mean arrival at the launching registers of this clock
    set arrivals {}
    foreach input [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
        foreach clock_pin [launching_registers $input] {
            set arrival [clock_arrival $clock_pin $port]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        fail "no launching register found for [$macro getName]"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 30.0}]

    set index [llength $macro_buffers]
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
    set own_net [odb::dbNet_create $block macro_clock_$index]
    $own_net setSigType CLOCK
    $own_net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    [$buffer findITerm Y] connect $own_net
    set pin_buffer [odb::dbInst_create $block $macro_buffer_master macro_pin_buffer_$index]
    set pin_net [odb::dbNet_create $block macro_pin_clock_$index]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $own_net
    [$pin_buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    stand_by_pin $pin_buffer $iterm
    lassign [closest_net $port $pin_x $pin_y $target 30.0] net driver distance estimate
    feed_buffer $buffer $net $driver
    lappend macro_buffers [list $iterm $port $buffer $target $estimate]
    puts [format "cts: %s/%s buffered from %s, %.1f um away, target %.1f ps, %d launching registers" \
        [$macro getName] [[$iterm getMTerm] getName] [$net getName] $distance $target [llength $arrivals]]
}
detailed_placement
estimate_parasitics -placement

# Aim again with each pair's measured delay. With a single buffer the first estimate came out 30 to 60 ps early in a
# trial, since the buffer drove up to 60 um of wire.
foreach entry $macro_buffers {
    lassign $entry iterm port buffer target estimate
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set actual [clock_arrival [get_pins $name] $port]
    if {abs($actual - $target) <= 8.0} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer_delay [expr {30.0 + $actual - $estimate}]
    lassign [closest_net $port $pin_x $pin_y $target $buffer_delay] net driver distance estimate
    feed_buffer $buffer $net $driver
    puts [format "cts: %s at %.1f ps against %.1f, fed again from %s" $name $actual $target [$net getName]]
}
detailed_placement
estimate_parasitics -placement
foreach entry $macro_buffers {
    lassign $entry iterm port buffer target
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "cts: %s clock at %.1f ps, target %.1f ps" $name [clock_arrival [get_pins $name] $port] $target]
}

# Delay the branches that the tree clocks early. The builder balances a clock gate's branch against the free
# branches coarsely, and in release 1.3 the gated branches of the scheduler's slots, the fragmenter's opening queue,
# the read packer and the ingress parser were its earliest registers at both corners, while the deep ungated
# branches were its latest: clk_main spread over 73.5 ps at SS and 52.6 ps at FF here, and over 77.3 and 54.1 ps
# in the final layout, against the plan's 77 and 50 ps (doc/plan.rst, Clock trees). Walking each tree from its
# port, the first buffer or clock gate whose registers include one more than WINDOW ps ahead of the clock's latest
# register at either corner, and whose latest register stays at least 5 ps ahead of it with the delay added, gets
# a BUFx2 in front of its clock input. The delay is counted as 12 ps at FF and 20 ps at SS, more than the BUFx2
# gives with a single load. The windows leave 5 ps of the targets for the routed wires.
set skew_windows {slow 70.0 fast 45.0}
set delay_allowance {slow 20.0 fast 12.0}

# Late arrival of a clock at a pin at one corner, in ps, or nothing
proc corner_arrival {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Earliest and latest register arrivals below a net at each corner: {slow_min slow_max fast_min fast_max}, and
# the same for every tree cell below it in the array branch_arrivals, by cell name
proc branch_span {net clock} {
    global branch_arrivals
    set span {1e9 -1e9 1e9 -1e9}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
            set below {1e9 -1e9 1e9 -1e9}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set below [merge_span $below [branch_span [$output getNet] $clock]]
                }
            }
            set branch_arrivals([$inst getName]) [list $iterm $below]
            set span [merge_span $span $below]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set pin [get_pins [$inst getName]/CLK]
            set slow [corner_arrival $pin $clock slow]
            set fast [corner_arrival $pin $clock fast]
            if {$slow ne "" && $fast ne ""} {
                set span [merge_span $span [list $slow $slow $fast $fast]]
            }
        }
    }
    return $span
}
proc merge_span {a b} {
    lassign $a a0 a1 a2 a3
    lassign $b b0 b1 b2 b3
    return [list [expr {min($a0, $b0)}] [expr {max($a1, $b1)}] [expr {min($a2, $b2)}] [expr {max($a3, $b3)}]]
}

# Walk down from a net and delay the first branches that qualify
proc delay_early_branches {net clock limits} {
    global branch_arrivals skew_windows delay_allowance
    set delayed {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![info exists branch_arrivals([$inst getName])]} continue
        lassign $branch_arrivals([$inst getName]) input span
        lassign $span slow_min slow_max fast_min fast_max
        if {$slow_min > $slow_max} continue
        lassign $limits slow_latest fast_latest
        set early [expr {$slow_min < $slow_latest - [dict get $skew_windows slow] || \
            $fast_min < $fast_latest - [dict get $skew_windows fast]}]
        if {!$early} continue
        set room [expr {$slow_max + [dict get $delay_allowance slow] <= $slow_latest - 5.0 && \
            $fast_max + [dict get $delay_allowance fast] <= $fast_latest - 5.0}]
        if {$room} {
            lappend delayed [list $inst $input $span]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend delayed {*}[delay_early_branches [$output getNet] $clock $limits]
            }
        }
    }
    return $delayed
}

sta::worst_slack_cmd max
foreach clock $clock_ports {
    array unset branch_arrivals
    set root [[$block findBTerm $clock] getNet]
    lassign [branch_span $root $clock] slow_min slow_max fast_min fast_max
    puts [format "cts: %s registers at %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $clock $slow_min $slow_max \
        $fast_min $fast_max]
    set delayed [delay_early_branches $root $clock [list $slow_max $fast_max]]
    foreach entry $delayed {
        lassign $entry inst input span
        lassign $span branch_slow_min branch_slow_max branch_fast_min branch_fast_max
        puts [format "cts: %s delayed, its registers at %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
            [$inst getName] $branch_slow_min $branch_slow_max $branch_fast_min $branch_fast_max]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
            -buffer_name branch_clock_delay -net_name branch_clock_net
    }
    puts "cts: $clock [llength $delayed] early branches delayed"
}
detailed_placement
estimate_parasitics -placement

# Registers at the far end of every port path of a clock, scan controls aside, which are constant in functional
# operation
proc port_registers {clock} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en scan_mode}} {
            lappend inputs $port
        }
    }
    set found [dict create]
    foreach {direction ports} [list from $inputs to [all_outputs]] {
        set paths [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1]
        foreach path $paths {
            set pin [expr {$direction eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
            if {[llength $clock_pin] == 1} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [dict values $found]
}

# Delay the clock of each port register that the tree clocks more than 15 ps ahead of its clock's mean by a
# buffer of its own, so that the register lands within the 30 ps that the port budgets allow with room for the
# routed clock wires, which moved one register by 6 ps in the frozen run. The tree builder has no per-pin latency
# target, so this is done after it. The new nets take a stem of their own: a net that has a cell's name has its
# SPEF nodes read as pins of that cell, and the reader drops them (STA-1652).
foreach clock $clock_ports {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [clock_arrival $pin $clock]
        if {$arrival ne ""} {
            lappend latencies $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set delayed 0
    foreach pin [port_registers $clock] {
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq "" || $arrival >= $mean - 15.0} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name port_clock_delay \
            -net_name port_clock_net
        incr delayed
    }
    puts [format "cts: %s mean arrival %.1f ps, %d early port registers delayed" $clock $mean $delayed]
}
setup_timing estimate_parasitics -placement
report_stage cts_built

# Repair slew, capacitance and fanout, then setup at both corners, then hold at both corners with a margin.
# Setup is repaired to 20 ps here, at global route and in the repair round, so that the final layout keeps the
# plan's 10 ps at SS (doc/plan.rst, Clock trees).
# The SRAMs' 50 ps hold requirement is in their Liberty, so their inputs are repaired with the rest. Slew and
# capacitance keep a margin of 35%: extraction of the frozen layout gave 1.47 times the estimated wire
# capacitance at the 99th percentile of nets, and up to 2.9 times on detoured nets of the descriptor ring, whose
# INVx1 drivers then reached 580 ps of slew against 320 ps (runs/closure.rst).
repair_design -slew_margin 35 -cap_margin 35
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report and write the stage
estimate_parasitics -placement
report_stage cts
source scripts/clock_report.tcl
write_db $build/cts.odb
