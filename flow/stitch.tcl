# Scan chain stitching

source flow/common.tcl
read_db $build/placed.odb
setup_timing
set block [ord::get_db_block]
set db [ord::get_db]

# Follow a pin's net back to a port through buffers, inverters and clock gates. Returns the port and the number
# of inversions on the way, or an empty port where other logic drives the net.
proc trace_to_port {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[string match *INV* $master]} {
                incr inversions
            }
            set iterm [$inst findITerm A]
        } else {
            return [list "" $inversions]
        }
    }
    return [list "" $inversions]
}

# Centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Collect the scan flops by clock. The burst enable flop has no scan twin and stays out.
set domains [dict create clk_main {} clk_ds {}]
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "DFFASRHQNx1_ASAP7_75t_L"} {
        puts "stitch: [$inst getName] stays out of the chains"
        continue
    }
    if {![string match SDFH* $master]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            fail "register [$inst getName] ($master) is neither a scan flop nor the burst enable"
        }
        continue
    }
    lassign [trace_to_port [$inst findITerm CLK]] clock inversions
    if {![dict exists $domains $clock]} {
        fail "scan flop [$inst getName] is clocked from '$clock', not from clk_main or clk_ds"
    }
    if {$inversions % 2} {
        fail "scan flop [$inst getName] is clocked on the falling edge"
    }
    dict lappend domains $clock $inst
    incr flop_count
}
puts "stitch: $flop_count scan flops, [llength [dict get $domains clk_main]] in clk_main,\
    [llength [dict get $domains clk_ds]] in clk_ds"

# Group each synchronizer's first stage with the flop that it feeds, so that no chain ends on a first stage and
# the first stage drives nothing but its own second stage
set second_stage_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp {(^|/)(first_stage|capture_stage)\M} [$inst getName]]} continue
    set frontier [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                set load_master [[$load_inst getMaster] getName]
                if {[string match SDFH* $load_master]} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend found $load_inst
                    }
                } elseif {![regexp {^(DFF|DHL|DLL|ICG)} $load_master] && ![[$load_inst getMaster] isBlock]} {
                    foreach output [$load_inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength [lsort -unique $found]] != 1} {
        fail "synchronizer stage [$inst getName] feeds [llength [lsort -unique $found]] flops, not one"
    }
    dict set second_stage_of [$inst getName] [lindex $found 0]
}
puts "stitch: [dict size $second_stage_of] synchronizer first stages kept ahead of their second stages"

# Build the units of each domain: a first stage with its second stage, or a single flop
proc units_of {flops} {
    global second_stage_of
    set seconds {}
    foreach first [dict keys $second_stage_of] {
        lappend seconds [[dict get $second_stage_of $first] getName]
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {$name in $seconds} continue
        set unit [list $inst]
        if {[dict exists $second_stage_of $name]} {
            lappend unit [dict get $second_stage_of $name]
        }
        lassign [centre $inst] x y
        lappend units [list $x $y $unit [[[$inst findITerm CLK] getNet] getName]]
    }
    return $units
}

# Order units in a serpentine of an even number of west-east passes, so that each walk starts and ends at the west
# end of its region, near the scan pins. The number of passes makes a pass about twice as tall as the mean step
# between flops along it.
proc serpentine {units} {
    set xs [lsort -real [lmap unit $units {lindex $unit 0}]]
    set ys [lsort -real [lmap unit $units {lindex $unit 1}]]
    set width [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
    set count [llength $units]
    set passes [expr {max(2, 2 * int(round(sqrt($height * $count / (2.0 * $width)) / 2.0)))}]
    set passes [expr {min($passes, max(2, 2 * ($count / 4)))}]
    set by_height [lsort -real -index 1 $units]
    set ordered {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set strip [lrange $by_height [expr {$pass * $count / $passes}] [expr {($pass + 1) * $count / $passes - 1}]]
        if {$pass % 2} {
            lappend ordered {*}[lsort -real -decreasing -index 0 $strip]
        } else {
            lappend ordered {*}[lsort -real -increasing -index 0 $strip]
        }
    }
    return $ordered
}

# Keep the registers of each clock net together: a clock gate's registers, or those on the clock itself. After
# the tree is built, neighbours in a chain then share most of their clock path, which keeps the skew between them
# and the hold buffers on the scan path few. The groups follow each other from west to east.
proc clock_grouped {units} {
    set groups [dict create]
    foreach unit $units {
        dict lappend groups [lindex $unit 3] $unit
    }
    set placed_groups {}
    dict for {net members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 0}]] / [llength $members]}]
        lappend placed_groups [list $x $members]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $placed_groups] {
        lappend ordered {*}[serpentine [lindex $group 1]]
    }
    return $ordered
}

# Eight clk_main chains from eight horizontal slabs of equal flop count, bottom to top
set chains {}
set main_units [lsort -real -index 1 [units_of [dict get $domains clk_main]]]
set main_total [llength [dict get $domains clk_main]]
set slab {}
set taken 0
set chain_index 0
foreach unit $main_units {
    lappend slab $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= round($main_total * ($chain_index + 1) / 8.0) && $chain_index < 7} {
        lappend chains [list clk_main [clock_grouped $slab]]
        set slab {}
        incr chain_index
    }
}
lappend chains [list clk_main [clock_grouped $slab]]

# One clk_ds chain
lappend chains [list clk_ds [clock_grouped [units_of [dict get $domains clk_ds]]]]
if {[llength $chains] != 9} {
    fail "built [llength $chains] chains, not nine"
}

# Flatten each chain into its flops, first stages ahead of their second stages
set chain_flops {}
foreach chain $chains {
    lassign $chain clock units
    set flops {}
    foreach unit $units {
        lappend flops {*}[lindex $unit 2]
    }
    lappend chain_flops [list $clock $flops]
}

# Check the balance of the clk_main chains
set main_lengths [lmap chain [lrange $chain_flops 0 7] {llength [lindex $chain 1]}]
set spread [expr {[tcl::mathfunc::max {*}$main_lengths] - [tcl::mathfunc::min {*}$main_lengths]}]
puts "stitch: clk_main chain lengths $main_lengths, clk_ds chain length [llength [lindex $chain_flops 8 1]]"
if {$spread > 2} {
    fail "clk_main chains differ by $spread flops"
}

# Find or create the net on an output pin
proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Place a new cell at a point, to be legalized later
proc place_cell {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set supply_nets [list [$block findNet VDD] [$block findNet VSS]]

# Stitch each chain from scan_in[i] to scan_out[i]
for {set index 0} {$index < 9} {incr index} {
    lassign [lindex $chain_flops $index] clock flops

    # Buffer the scan input at its pin
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$input_port getNet]
    set pin_box [$input_port getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$index]
    place_cell $buffer $core_west $pin_y
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_chain_${index}_in]
    [$buffer findITerm Y] connect $previous

    # Link the flops
    set position 0
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            fail "[$inst getName] is already in a chain"
        }
        $scan_input connect $previous
        set previous [output_net [$inst findITerm QN] scan_chain_${index}_$position]
        incr position
    }

    # Drive the scan output from the last flop through the port's buffer, in place of the tie that held it low
    set output_port [$block findBTerm "scan_out\[$index\]"]
    set output_port_net [$output_port getNet]
    set driver ""
    foreach iterm [$output_port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        fail "scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set old_net [[$driver_inst findITerm A] getNet]
        [$driver_inst findITerm A] disconnect
        [$driver_inst findITerm A] connect $previous
    } else {
        set old_net $output_port_net
        $driver disconnect
        set buffer [odb::dbInst_create $block $buffer_master scan_output_buffer_$index]
        place_cell $buffer $core_west $pin_y
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output_port_net
    }

    # Remove the tie that is left without a load
    if {$old_net ne "NULL" && $old_net ne $output_port_net} {
        set loads 0
        set ties {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old_net
        }
    }
    puts "stitch: chain $index in $clock, [llength $flops] flops"
}

# Put every clock gate's test pin on scan_en, so that the gated registers shift. A gate whose test pin is tied
# low loses its tie.
set enable_net [[$block findBTerm scan_en] getNet]
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    if {[lindex [trace_to_port $test_pin] 0] eq "scan_en"} continue
    set old_net [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $enable_net
    incr rewired
    if {$old_net eq "NULL"} continue
    set loads [llength [lmap iterm [$old_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
    if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbNet_destroy $old_net
    }
}
puts "stitch: $rewired clock gate test pins moved onto scan_en"

# Collect the scan enable's buffers and the pins that they drive. Repair at placement leaves a long chain of
# buffers on this net, which misses its one-period bound, so the net is built again below as a tree.
set enable_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
set old_nets {}
set enable_loads {}
set frontier [list $enable_net]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend old_buffers $inst
            if {$output ne "NULL"} {
                lappend old_nets $output
                lappend frontier $output
            }
        } else {
            lappend enable_loads $iterm
        }
    }
}

# Remove them
foreach iterm $enable_loads {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "stitch: removed [llength $old_buffers] scan enable buffers over [llength $enable_loads] pins"

# Cut a set of pins or buffers by location into a grid of parts of at most sixteen
proc enable_groups {sinks} {
    set count [llength $sinks]
    set parts [expr {($count + 15) / 16}]
    set columns [expr {int(ceil(sqrt($parts)))}]
    set rows [expr {($parts + $columns - 1) / $columns}]
    set groups {}
    set by_x [lsort -real -index 0 $sinks]
    for {set column 0} {$column < $columns} {incr column} {
        set part [lsort -real -index 1 [lrange $by_x [expr {$column * $count / $columns}] \
            [expr {($column + 1) * $count / $columns - 1}]]]
        set part_count [llength $part]
        for {set row 0} {$row < $rows} {incr row} {
            set group [lrange $part [expr {$row * $part_count / $rows}] [expr {($row + 1) * $part_count / $rows - 1}]]
            if {[llength $group]} {
                lappend groups $group
            }
        }
    }
    return $groups
}

# Build the tree level by level from the pins up, each group driven by a buffer at its centroid, until one
# buffer drives the rest
set sinks {}
foreach iterm $enable_loads {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
}
set enable_buffers 0
set master [$db findMaster BUFx4_ASAP7_75t_L]
while {1} {
    set drivers {}
    foreach group [enable_groups $sinks] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_$enable_buffers]
        set net [odb::dbNet_create $block scan_enable_$enable_buffers]
        incr enable_buffers
        place_cell $buffer $x $y
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            [lindex $sink 2] connect $net
        }
        lappend drivers [list $x $y [$buffer findITerm A]]
    }
    set sinks $drivers
    set master [$db findMaster BUFx12f_ASAP7_75t_L]
    if {[llength $sinks] == 1} break
}
set root [lindex $sinks 0]

# Drive the root from a buffer at the scan_en pin
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_input_buffer]
place_cell $buffer $core_west $pin_y
[$buffer findITerm A] connect $enable_net
set net [odb::dbNet_create $block scan_enable_root]
[$buffer findITerm Y] connect $net
[lindex $root 2] connect $net
puts "stitch: scan enable tree of $enable_buffers buffers"

# Check that every scan enable and clock gate test pin is on scan_en, through buffers only
set enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        lassign [trace_to_port [$inst findITerm SE]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
            fail "[$inst getName]/SE is not driven by scan_en"
        }
        incr enables
    }
}
puts "stitch: $enables scan enable pins on scan_en"

# Check that no chain ends on a synchronizer's first stage and that no flop is left out
set stitched 0
foreach chain $chain_flops {
    set last [lindex $chain 1 end]
    if {[dict exists $second_stage_of [$last getName]]} {
        fail "a chain ends on the first stage [$last getName]"
    }
    incr stitched [llength [lindex $chain 1]]
}
if {$stitched != $flop_count} {
    fail "$stitched of $flop_count scan flops are in chains"
}

# Legalize the new buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

# Write the chain order for the shift simulation: one header line a chain, then its flops from scan_in to scan_out
set file [open $build/scan_chains.txt w]
for {set index 0} {$index < 9} {incr index} {
    lassign [lindex $chain_flops $index] clock flops
    set length [llength $flops]
    puts $file "chain $index $clock scan_in\[$index\] scan_out\[$index\] $length [expr {$length % 2}]"
    foreach inst $flops {
        puts $file [$inst getName]
    }
}
close $file

# Write the chains in the SCANCHAINS form of DEF, for integration
set file [open $build/scan_chains.def w]
puts $file "SCANCHAINS 9 ;"
for {set index 0} {$index < 9} {incr index} {
    lassign [lindex $chain_flops $index] clock flops
    puts $file "  - chain$index"
    puts $file "    + PARTITION $clock"
    puts $file "    + COMMONSCANPINS ( IN SI ) ( OUT QN )"
    puts $file "    + START PIN scan_in\[$index\]"
    puts $file "    + ORDERED"
    foreach inst $flops {
        puts $file "      [$inst getName]"
    }
    puts $file "    + STOP PIN scan_out\[$index\] ;"
}
puts $file "END SCANCHAINS"
close $file
puts "stitch: wrote $build/scan_chains.txt and $build/scan_chains.def"

# Report and write the stage
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
write_db $build/stitched.odb
