# Flow stage set-up

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Stop the stage with a message
proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Read Liberty at both corners
# The macros have only a typical view, which serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
        read_liberty -corner $corner $file
    }
    foreach file [lsort [glob build/macros/*.lib]] {
        read_liberty -corner $corner $file
    }
}

# Set up timing of a loaded design. The arguments, where given, are a command that loads the parasitics, such as
# estimate_parasitics -placement. It runs before the constraints are read: once the tree is built, the port budgets
# count from the mean clock arrival at the time the constraints are read, so they must see the stage's own wires, as
# sign-off sees the extracted ones.
proc setup_timing {args} {
    global platform

    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M5-M6
    if {[llength $args]} {
        {*}$args
    }

    # Stop on a name that matches nothing, or any other warning
    tee -variable messages {read_sdc constraints/flow.sdc}
    if {[regexp -nocase {warning|error} $messages]} {
        fail "the flow constraints do not read cleanly"
    }
}

# Stop on an unconstrained endpoint or any other gap in the constraints. A scan input that is still open waits
# for the chains to be stitched, and is only counted.
proc check_constraints {} {
    tee -quiet -variable messages {check_setup -verbose}
    set gaps {}
    set open_scan_inputs 0
    foreach line [split $messages "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
        if {[string match */SI $line]} {
            set pin [sta::find_pin $line]
            if {$pin ne "NULL" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
                incr open_scan_inputs
                continue
            }
        }
        lappend gaps $line
    }
    puts "check_setup: $open_scan_inputs open scan inputs, [llength $gaps] other lines"
    if {[llength $gaps]} {
        puts [join [lrange $gaps 0 49] "\n"]
        fail "check_setup found gaps in the constraints"
    }
}

# Check the macros are legal
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            fail "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
            [$box yMax] > [$core yMax]} {
            fail "macro [$inst getName] lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
    puts "check_macros: [llength $macros] macros fixed, inside the core and apart"
}

# Check every supply pin and grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
            incr pins
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "check_supplies: $pins supply pins on their nets"
}
