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

# Abstract LEF, every layer that the block uses blocked over its area
write_abstract_lef -bloat_occupied_layers $views/redshank_utc.lef

# Parasitics of each corner. The kit has one set of extraction rules, so both files hold the same extraction.
extract_with_vias $views/redshank_utc_slow.spef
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
puts "views: netlist, LEF, SPEF and SDC in $views"
