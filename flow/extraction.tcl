# Parasitic extraction

# Extract the routed design into a SPEF file. The kit's technology LEF gives the cuts no resistance, so the cut
# layers first take the platform's via resistances from its RC settings (kilohms there, ohms here), as the
# sign-off extraction does.
proc extract_with_vias {spef} {
    global platform
    set tech [ord::get_db_tech]
    set file [open $platform/setRC.tcl]
    set vias 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [$tech findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
            incr vias
        }
    }
    close $file
    if {$vias == 0} {
        fail "no via resistance found in $platform/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
