# Floorplan

source flow/common.tcl

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [lsort [glob build/macros/*.lef]] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design redshank_utc

# Sum the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Use the core frozen with the RTL and held by chip integration since release 1.1 (handoff/redshank_utc.lef):
# 233.712 x 145.80 um, sized then at 53% utilization and width:height 1.6. The height is a whole number of rows
# (0.27 um) and lies 0.024 um above a multiple of the M4 track pitch (0.048 um), so that the flipped macros of the
# north row are on track when flush with the north edge. Sizing it again from a later netlist moved the east edge
# by 0.432 um in the first rebuild of release 1.2, which moved every east pin.
# Stop if the netlist outgrows the core by more than three points.
set core_width 233.712
set core_height 145.80
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > 0.56} {
    fail [format "the netlist fills %.1f%% of the frozen core, more than three points over the 53%% it was sized for" \
        [expr {100.0 * $utilization}]]
}

# Keep the core 2.16 um inside the die. A rail on the die edge loses its vias, and 2.16 um is a whole number of
# rows, sites and M4 and M5 tracks.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_top [expr {$margin + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% filled" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$margin $margin [expr {$margin + $core_width}] $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
setup_timing

# Find the macros by master
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}
set buffer_macros [macros_of fakeram_256x64]
set ring_macros [macros_of fakeram7_256x34]
set grant_macros [macros_of fakeregfile_64x64]
if {[llength $buffer_macros] != 8 || [llength $ring_macros] != 1 || [llength $grant_macros] != 1} {
    fail "expected 8 buffer macros, 1 ring macro and 1 grant macro"
}

# Buffer array: two rows of four lanes flush with the west edge of the core. Pins are on each macro's west edge,
# so lanes 0 and 2 are mirrored to face lanes 1 and 3 across channels A and B. The north row is also flipped
# upside down so that the address and control pins of both rows face the band between them.
set buffer_width 16.72
set buffer_height 42.0
set channel 14.0
set lane_x {}
foreach offset [list 0.0 [expr {$buffer_width + $channel}] [expr {2 * $buffer_width + $channel}] \
    [expr {3 * $buffer_width + 2 * $channel}]] {
    lappend lane_x [expr {$margin + $offset}]
}
set array_east [expr {[lindex $lane_x 3] + $buffer_width}]
set row_y [list $margin [expr {$core_top - $buffer_height}]]
set orientation {{MY R0 MY R0} {R180 MX R180 MX}}

# Place each buffer macro by half and lane
foreach inst $buffer_macros {
    set name [$inst getName]
    if {![regexp {(lower|upper)_lane([0-3])\M} $name -> half_name lane]} {
        fail "no address half and lane in buffer macro name $name"
    }
    set half [expr {$half_name eq "upper"}]
    place_macro -macro_name $name -location "[lindex $lane_x $lane] [lindex $row_y $half]" \
        -orientation [lindex $orientation $half $lane]
    puts "floorplan: $half_name half, lane $lane: $name"
}

# Place the ring and grant macros
# Both sit just east of the array with their pins facing east, the ring on the south edge and the grant queue
# on the north edge.
set ring [lindex $ring_macros 0]
place_macro -macro_name [$ring getName] -location "[expr {$array_east + 0.5}] $margin" -orientation MY
set grant [lindex $grant_macros 0]
set grant_x [expr {$array_east + 0.5}]
place_macro -macro_name [$grant getName] -location "$grant_x [expr {$core_top - 28.0}]" -orientation R180

# Fix and check the macros
foreach inst [concat $buffer_macros $ring_macros $grant_macros] {
    $inst setPlacementStatus FIRM
}
check_macros

# Cut rows for 2 um halos
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Reserve a third of M7 for the chip's SerDes routing: four vertical bands over the die, of equal width, spread
# evenly, each a whole number of M7 tracks
set m7 [[ord::get_db_tech] findLayer M7]
set band_count 4
set track 0.064
set band_width [expr {ceil($die_width / 3.0 / $band_count / $track) * $track}]
for {set band 0} {$band < $band_count} {incr band} {
    set center [expr {($band + 0.5) * $die_width / $band_count}]
    set left [expr {round(($center - $band_width / 2.0 - 0.016) / $track) * $track + 0.016 - $track / 2.0}]
    set right [expr {$left + $band_width}]
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $left] 0 [ord::microns_to_dbu $right] \
        [ord::microns_to_dbu $die_height]
    puts [format "floorplan: M7 band %d from %.3f to %.3f um" $band $left $right]
}

# Place pins in order along an edge
proc place_group {names layer edge start step} {
    global die_width die_height
    set wire [dict get {M4 0.024 M5 0.024 M6 0.032} $layer]
    set position $start
    foreach name $names {
        switch $edge {
            west { set location "0 $position"; set size "0.2 $wire" }
            east { set location "$die_width $position"; set size "0.2 $wire" }
            north { set location "$position $die_height"; set size "$wire 0.2" }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

# List the bits of a bus
proc bits {port width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

# West edge: ingress, status, scan and the main reset. Groups fill the band between the buffer rows on M4 from
# mid-height, and any group that does not fit goes on M6 over the north macro row.
set ingress_pins [concat [bits ing_tdata 64] [bits ing_tkeep 8] ing_tlast [bits ing_tdest 4] [bits ing_tuser 16] \
    ing_tvalid ing_tready]
set status_pins [concat [bits sts_tdata 32] sts_tlast sts_tvalid sts_tready]
set control_pins [concat rst_main_n scan_en scan_mode [bits scan_in 9] [bits scan_out 9]]
set west_step 0.144
set group_gap 1.008
set band_bottom [expr {$margin + $buffer_height + $halo}]
set band_top [expr {$core_top - $buffer_height - $halo}]
set band_groups {}
set upper_groups {}
set band_span 0.0
foreach group [list $ingress_pins $status_pins $control_pins] {
    set span [expr {[llength $group] * $west_step + $group_gap}]
    if {$band_span + $span <= $band_top - $band_bottom} {
        lappend band_groups $group
        set band_span [expr {$band_span + $span}]
    } else {
        lappend upper_groups $group
    }
}
set position [expr {0.012 + round(($die_height / 2.0 - $band_span / 2.0) / 0.048) * 0.048}]
foreach group $band_groups {
    set position [expr {[place_group $group M4 west $position $west_step] + $group_gap}]
}
set position [expr {0.016 + ceil(($band_top + $halo - 0.016) / 0.064) * 0.064}]
foreach group $upper_groups {
    set position [expr {[place_group $group M6 west $position 0.192] + $group_gap}]
}
if {$position > $core_top} {
    fail "west pins do not fit on the west edge"
}
puts [format "floorplan: %d west groups on M4, %d on M6" [llength $band_groups] [llength $upper_groups]]

# Place the east pins on M4
set east_pins [concat [bits phy_data 48] phy_valid phy_first [bits phy_first_lane 2] phy_last [bits phy_last_lane 2] \
    phy_burst_en clk_main phy_frame_sync [bits phy_frame_num 4]]
set east_step 0.144
set position [expr {0.012 + round(($die_height / 2.0 - [llength $east_pins] * $east_step / 2.0) / 0.048) * 0.048}]
place_group $east_pins M4 east $position $east_step

# Place the north pins on M5
# The grant group sits over the grant queue macro, with clk_ds beside it.
set north_pins [concat rst_ds_n [bits gnt_data 64] gnt_valid gnt_ready]
set north_step 0.096
set north_span [expr {[llength $north_pins] * $north_step}]
set position [expr {0.012 + round(($grant_x + 4.18 - $north_span / 2.0) / 0.048) * 0.048}]
set position [place_group $north_pins M5 north $position $north_step]
place_group clk_ds M5 north [expr {$position + 0.48}] $north_step

# Check every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no pin"
    }
}

# Spread the tie cells
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H
report_design_area
write_db $build/floorplan.odb
