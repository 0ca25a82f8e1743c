# Timing abstract of one corner

# Load one corner only. With several loaded, a fast view would get the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set views $build/views
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty $file
}
foreach file [lsort [glob build/macros/*.lib]] {
    read_liberty $file
}
read_db $build/final.odb
read_spef $views/redshank_utc_$corner.spef

# Read the functional constraints, with the driving cell on the data inputs only, or it would count into every
# arc of the model
set file [open constraints/func.sdc]
set text [read $file]
close $file
set driver_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]}
set load_line {set_load 5 [all_outputs]}
proc line_pattern {line} {
    return "^[string map {[ \\[ ] \\] . \\.} $line]\$"
}
set clockless_driver_line "[string range $driver_line 0 end-1] -no_clocks\]"
if {[regsub -line -- [line_pattern $driver_line] $text $clockless_driver_line text] != 1} {
    puts "ERROR: '$driver_line' was not found exactly once in constraints/func.sdc"
    exit 1
}

# Measure the slew that the driving cell gives each data input, then stop. write_timing_model counts the driving
# cell's delay into the input arcs, so the model is written in a second session with these slews instead.
if {$::env(VIEW_STEP) eq "slews"} {
    set file [open $views/view_$corner.sdc w]
    puts -nonewline $file $text
    close $file
    set ::clock_tree_built 0
    read_sdc $views/view_$corner.sdc
    set_propagated_clock [all_clocks]
    set file [open $views/input_slews_$corner.sdc w]
    set count 0
    foreach port [all_inputs -no_clocks] {
        foreach edge {rise fall} {
            puts $file [format "set_input_transition -$edge %.3f \[get_ports {%s}\]" \
                [get_property $port slew_max_$edge] [get_full_name $port]]
        }
        incr count
    }
    close $file
    puts "timing view: slews of $count inputs in $views/input_slews_$corner.sdc"
    exit 0
}

# Put the measured slews in place of the driving cell, and take out the output load, which write_timing_model
# would add to every point of the output tables
set file [open $views/input_slews_$corner.sdc]
set slews [string trimright [read $file]]
close $file
foreach {line replacement} [list $clockless_driver_line "# Input slews of BUFx4_ASAP7_75t_L at this corner\n$slews" $load_line ""] {
    if {[regsub -line -- [line_pattern $line] $text [string map {\\ \\\\ & \\&} $replacement] text] != 1} {
        puts "ERROR: '$line' was not found exactly once in constraints/func.sdc"
        exit 1
    }
}
set file [open $views/view_$corner.sdc w]
puts -nonewline $file $text
close $file

# Read the constraints as before the clock tree, then propagate the clocks, so that the port delays count from the
# clock edge at the port as the model's arcs do
set ::clock_tree_built 0
read_sdc $views/view_$corner.sdc
set_propagated_clock [all_clocks]

# Write the model. write_timing_model leaves out the timing derates, so the arcs are the block's nominal timing.
write_timing_model -library_name redshank_utc_$corner -cell_name redshank_utc $views/redshank_utc_$corner.lib
puts "timing view: $views/redshank_utc_$corner.lib"
