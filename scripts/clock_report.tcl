# Clock tree report

# Sourced at the end of a stage, it reports the loaded design. Run on its own, it loads DATABASE, with the SPEF
# files in SPEF_DIR (redshank_utc_slow.spef and redshank_utc_fast.spef) where given, and exits with status 1 on a miss.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
    source flow/common.tcl
    read_db $::env(DATABASE)
    set ::clock_tree_built 1

    # Load the parasitics ahead of the constraints, whose port budgets count from the mean clock arrival
    if {[info exists ::env(SPEF_DIR)]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(SPEF_DIR)/redshank_utc_$corner.spef
        }
        setup_timing
    } else {
        setup_timing estimate_parasitics -placement
    }
}

# Registers on port paths must arrive within this much of the tree's mean, in ps
set port_limit 30.0

# Skew and insertion delay targets of each clock at each corner, in ps (doc/plan.rst, clock trees)
set targets {
    clk_main {slow {skew 77 insertion 400} fast {skew 50 insertion 300}}
    clk_ds {slow {skew 103 insertion 400} fast {skew 50 insertion 300}}
}
report_worst_slack -max -digits 1

# Rising-edge arrival of a clock at a pin, early and late, for each corner and clock: {clock {corner {early late}}}
proc clock_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $found $clock $corner $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
            }
            dict set found $clock $corner $side $time
        }
        $paths finish
    }
    return $found
}

# Clock pins of the registers, and of the macros, at which a propagated clock arrives. The macros are clocked
# ahead of the registers on purpose, so they are reported apart and left out of the skew.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_cells [$inst getName] 1
    }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $macro_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend register_pins $pin
    }
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[dict size [clock_arrivals $pin]]} {
            lappend macro_pins $pin
        }
    }
}

# Registers at the far end of every port path, scan controls aside, which are constant in functional operation
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach {direction ports} [list from $data_inputs to [all_outputs]] {
    set paths [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set pin [expr {$direction eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        set inst [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
        if {[llength $clock_pin] == 1} {
            dict set port_registers [get_full_name $clock_pin] $clock_pin
        }
    }
}
puts "clock report: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins,\
    [dict size $port_registers] registers on port paths"

# Collect the late arrival of every register clock pin by clock and corner
set latencies {}
foreach pin $register_pins {
    dict for {clock corners} [clock_arrivals $pin] {
        dict for {corner times} $corners {
            dict set latencies $clock $corner [get_full_name $pin] [dict get $times max]
        }
    }
}
if {![dict size $latencies]} {
    puts "clock report: no propagated clock reaches a register"
    if {$standalone} {
        exit 1
    }
}

# Report insertion delay and skew, then the macros and the port registers against the mean
set misses 0
dict for {clock corners} $latencies {
    dict for {corner pins} $corners {
        set values [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "clock report: %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
        if {![dict exists $targets $clock $corner]} {
            puts "clock report: MISS, no target for $clock at $corner"
            incr misses
        } else {
            set skew_target [dict get $targets $clock $corner skew]
            set insertion_target [dict get $targets $clock $corner insertion]
            if {$high - $low > $skew_target} {
                puts [format "clock report: MISS, %s %s skew %.1f ps over %d ps" $clock $corner [expr {$high - $low}] \
                    $skew_target]
                incr misses
            }
            if {$high > $insertion_target} {
                puts [format "clock report: MISS, %s %s insertion %.1f ps over %d ps" $clock $corner $high \
                    $insertion_target]
                incr misses
            }
        }

        foreach pin $macro_pins {
            set arrivals [clock_arrivals $pin]
            if {![dict exists $arrivals $clock $corner]} continue
            set late [dict get $arrivals $clock $corner max]
            puts [format "clock report: %s %s: macro %s at %.1f ps, %+.1f ps from the mean" $clock $corner \
                [get_full_name $pin] $late [expr {$late - $mean}]]
        }

        set worst 0.0
        set beyond {}
        set counted 0
        dict for {name pin} $port_registers {
            if {![dict exists $pins $name]} continue
            incr counted
            set offset [expr {[dict get $pins $name] - $mean}]
            set worst [expr {max($worst, abs($offset))}]
            if {abs($offset) > $port_limit} {
                lappend beyond [list $offset $name]
            }
        }
        puts [format "clock report: %s %s: %d port registers, worst %.1f ps from the mean, %d beyond %.0f ps" \
            $clock $corner $counted $worst [llength $beyond] $port_limit]
        foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $beyond {
            list [expr {abs([lindex $entry 0])}] [lindex $entry 1] [lindex $entry 0]}]] 0 19] {
            puts [format "clock report:     %s %+.1f ps" [lindex $entry 1] [lindex $entry 2]]
        }
        incr misses [llength $beyond]
    }
}

if {$misses} {
    puts "clock report: MISS, $misses misses of the skew, insertion and port register targets"
} else {
    puts "clock report: every clock within its skew and insertion targets, every port register within\
        $port_limit ps of the mean"
}
if {$standalone} {
    exit [expr {$misses ? 1 : 0}]
}
