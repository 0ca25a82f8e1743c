# Power grid

source flow/common.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add rails and M5, M6 straps
# The M9 straps become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Find the reserved M7 bands
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
}
set bands [lsort -real -index 0 $bands]
if {![llength $bands]} {
    fail "no M7 bands in the floorplan"
}

# Vertical M7 straps only in the gaps between the bands, within the core, centered in each gap and 0.5 um clear
# of the bands. Stripe offsets count from the core's west edge.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set gaps {}
set left $core_left
foreach band $bands {
    lappend gaps [list $left [lindex $band 0]]
    set left [lindex $band 1]
}
lappend gaps [list $left $core_right]
set m7_width 0.544
set m7_pitch 6.48
set m7_pair [expr {3 * $m7_width}]
foreach gap $gaps {
    lassign $gap gap_left gap_right
    set room [expr {$gap_right - $gap_left - 1.0 - $m7_pair}]
    if {$room < 0} {
        fail "gap $gap_left to $gap_right um is too narrow for an M7 strap pair"
    }
    set count [expr {int(floor($room / $m7_pitch)) + 1}]
    set start [expr {$gap_left + ($gap_right - $gap_left - ($count - 1) * $m7_pitch - $m7_pair) / 2.0}]
    set offset [expr {round(($start - $core_left) / 0.064) * 0.064}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $offset \
        -number_of_straps $count
    puts [format "power: %d M7 strap pairs in the gap from %.3f to %.3f um" $count $gap_left $gap_right]
}

# Add M8 and M9 straps, VDD and VSS evenly interleaved at 5.4 um. At 1.6 um every 21.6 um, the frozen layout's
# VDD drop ran to 3.76% midway between feed points. Straps of 1.8 um, within the 2.0 um maximum width, at a pitch of
# 10.8 um give each rail 2.25 times the sheet conductance on both layers.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 2.0

# Connect the layers
# V6 and V8 arrays get wider cut pitches than pdngen's default, which break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Add the macro grid
# M5 straps over each macro reach its M4 supply pins and the M6 straps above.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check the grid and the bands
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            foreach band $bands {
                set x_low [ord::dbu_to_microns [$wire xMin]]
                set x_high [ord::dbu_to_microns [$wire xMax]]
                if {$x_low < [lindex $band 1] && [lindex $band 0] < $x_high} {
                    fail "$net M7 wire from $x_low to $x_high um lies in the band $band"
                }
            }
        }
    }
}
write_db $build/power.odb
