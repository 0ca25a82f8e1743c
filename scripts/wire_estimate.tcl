# Wire estimate against extraction

# Compares the placement estimate of each sampled net's wire capacitance with its extracted value. Run on a routed
# database (DATABASE) and its SPEF (SPEF); it writes OUTPUT as tab-separated name, estimate and extracted value in
# fF, and prints the spread of their ratio.
source flow/common.tcl
read_db $::env(DATABASE)
setup_timing

# Sample every 25th net with a load
set names {}
set count 0
foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net]] < 2} continue
    incr count
    if {$count % 25 == 0} {
        lappend names [get_full_name $net]
    }
}
puts "wire estimate: [llength $names] of $count nets sampled"

# Read the wire capacitance of a net from its report
proc wire_capacitance {name} {
    tee -quiet -variable text [list report_net -digits 4 $name]
    if {![regexp {Wire capacitance: ([0-9.e+]+)} $text -> value]} {
        fail "no wire capacitance in the report of $name"
    }
    return $value
}

# Estimate, then extract
estimate_parasitics -placement
set estimates [dict create]
foreach name $names {
    dict set estimates $name [wire_capacitance $name]
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
set ratios {}
set file [open $::env(OUTPUT) w]
foreach name $names {
    set estimate [dict get $estimates $name]
    set extracted [wire_capacitance $name]
    puts $file "$name\t$estimate\t$extracted"
    if {$estimate > 0.3} {
        lappend ratios [expr {$extracted / $estimate}]
    }
}
close $file

# Print the spread of the ratio over nets above 0.3 fF
set ratios [lsort -real $ratios]
set size [llength $ratios]
if {$size == 0} {
    fail "no sampled net has an estimate above 0.3 fF"
}
foreach percent {10 50 90 99} {
    puts [format "wire estimate: extracted over estimated capacitance, %d%% of %d nets at or below %.2f" $percent \
        $size [lindex $ratios [expr {min($size - 1, $size * $percent / 100)}]]]
}
