# Hand-off views

source flow/common.tcl
source flow/extraction.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set views $build/views
file mkdir $views

# Netlist, without the cells that have only a layout
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/redshank_utc.v

# Link the layout that the final stage streamed
if {![file exists $build/final.gds]} {
    fail "no layout in $build/final.gds"
}
file link -symbolic $views/redshank_utc.gds ../final.gds

# Abstract LEF, every layer that the block uses blocked over its area
write_abstract_lef -bloat_occupied_layers $views/redshank_utc.lef

# Find the reserved M7 bands
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
}
if {![llength $bands]} {
    fail "the database has no M7 band"
}
set bands [lsort -real -index 0 $bands]

# Block M7 only between the bands. The tool blocks every layer that the block uses over its whole area, which
# would keep the chip's SerDes routing out of the bands too.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set gaps {}
set left 0.0
foreach band $bands {
    lassign $band band_left band_right
    if {$band_left > $left} {
        lappend gaps [format "     RECT  %.3f 0 %.3f %.3f ;" $left $band_left $die_height]
    }
    set left $band_right
}
if {$left < $die_width} {
    lappend gaps [format "     RECT  %.3f 0 %.3f %.3f ;" $left $die_width $die_height]
}
set file [open $views/redshank_utc.lef]
set lef [read $file]
close $file
set whole_m7 [format {(?n)^(\s+LAYER M7 ;\n)\s+RECT\s+0 0 %s %s ;$} [format %g $die_width] [format %g $die_height]]
if {[regsub $whole_m7 $lef "\\1[join $gaps \n]" lef] != 1} {
    fail "the abstract LEF has no M7 blockage over the whole block"
}
set file [open $views/redshank_utc.lef w]
puts -nonewline $file $lef
close $file
puts "views: M7 blocked in [llength $gaps] strips beside [llength $bands] bands"

# Parasitics of each corner. The kit has one set of extraction rules, so every file holds the same extraction.
extract_with_vias $views/redshank_utc_slow.spef
write_spef $views/redshank_utc_typical.spef
write_spef $views/redshank_utc_fast.spef

# Constraints of each mode, with the crossings file that both source written in place, so that each stands alone
set crossings [read [open constraints/crossings.sdc]]
foreach mode {func shift} {
    set text [read [open constraints/$mode.sdc]]
    set replacement [string map {\\ \\\\ & \\&} $crossings]
    if {[regsub -all {(?n)^source constraints/crossings\.sdc$} $text $replacement text] != 1} {
        fail "constraints/$mode.sdc does not source constraints/crossings.sdc exactly once"
    }
    set file [open $views/redshank_utc_$mode.sdc w]
    puts -nonewline $file $text
    close $file
}

# Pin order: each edge in turn, in order along it, with the layer and the pin's centre
set die [$block getDieArea]
set edge_pins [dict create west {} north {} east {} south {}]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
                set position $y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set position $y
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set position $x
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
                set position $x
            } else {
                # Supply pins are straps over the core, not on an edge
                continue
            }
            dict lappend edge_pins $edge [list $position [$bterm getName] $layer $x $y]
        }
    }
}
set file [open $views/redshank_utc.pins w]
puts $file "# pin edge layer x_um y_um, each edge from its south or west end"
set written {}
dict for {edge pins} $edge_pins {
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry position name layer x y
        puts $file [format "%s %s %s %.3f %.3f" $name $edge $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        dict set written $name 1
    }
}
close $file

# Check that every signal port is in the list
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $written [$bterm getName]]} {
        fail "port [$bterm getName] has no pin on an edge"
    }
}
puts "views: [dict size $written] pins in $views/redshank_utc.pins"
puts "views: GDS, netlist, LEF, SPEF and SDC in $views"
