# Timing abstract of one corner

# Load one corner only. With both loaded, the fast view would get the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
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

# Functional constraints without the driving cell on the clock ports, which would otherwise count into every
# arc of the model
set text [read [open constraints/func.sdc]]
set driver_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]}
if {[regsub -all -- [string map {[ \\[ ] \\]} $driver_line] $text \
        {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]} text] != 1} {
    puts "ERROR: the driving cell line of constraints/func.sdc was not found exactly once"
    exit 1
}
set file [open $views/view_$corner.sdc w]
puts -nonewline $file $text
close $file
# Read the parasitics first, so that the port budgets count from the mean arrival of the extracted clock trees
read_spef $views/redshank_utc_$corner.spef
set ::clock_tree_built 1
read_sdc $views/view_$corner.sdc

# Write the model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name redshank_utc_$corner -cell_name redshank_utc $views/redshank_utc_$corner.lib
puts "timing view: $views/redshank_utc_$corner.lib"
