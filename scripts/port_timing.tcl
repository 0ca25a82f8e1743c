# Port slacks of the layout or of its timing model

set platform $::env(FLOW_HOME)/platforms/asap7
set source $::env(PORT_TIMING_SOURCE)
set corner $::env(PORT_TIMING_CORNER)
set views $::env(PORT_TIMING_VIEWS)
set work $::env(PORT_TIMING_WORK)
set process [dict get {slow SS typical TT fast FF} $corner]
puts "port timing: $source at the $corner corner"

# Write each port's worst setup and hold slack, for a rising and a falling signal at the port
proc write_slacks {file label} {
    set count 0
    foreach port [get_ports *] {
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [get_property $port $property]
        }
        puts $file "$label [get_full_name $port] [get_property $port direction] [join $values { }]"
        incr count
    }
    puts "port timing: $count ports, $label"
}

# Read the cell libraries of the corner and the macros
if {$source eq "layout"} {
    source $platform/liberty_suppressions.tcl
}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
foreach file [lsort [glob build/macros/*.lib]] {
    read_liberty $file
}

# Load the layout with its parasitics, or the model in an empty context
set ::clock_tree_built 0
if {$source eq "layout"} {
    read_db $::env(PORT_TIMING_DATABASE)
    read_spef $views/redshank_utc_$corner.spef
    read_sdc $work/layout_context.sdc
} else {
    read_liberty $views/redshank_utc_$corner.lib
    read_verilog $work/model_context.v
    link_design redshank_utc_context
    read_sdc $work/model_context.sdc
}
set_propagated_clock [all_clocks]

# Write the slacks, with the derates of the constraints and without
set file [open $work/${source}_$corner.txt w]
if {$source eq "layout"} {
    write_slacks $file derated
}
unset_timing_derate
write_slacks $file nominal

# Write the die and the reserved M7 bands of the layout
if {$source eq "layout"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    puts $file [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        {ord::dbu_to_microns $value}]]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        puts $file [format "band %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]] {ord::dbu_to_microns $value}]]
    }
}
close $file
puts "port timing: wrote $work/${source}_$corner.txt"
