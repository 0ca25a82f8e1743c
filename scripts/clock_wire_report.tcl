# Clock wire report: the wire delay at FF from each clock tree buffer to each of its tree loads
#
# The repair round (flow/eco.tcl) gives a clock tree load a driver of its own when the wire from its driver takes
# more than 20 ps at FF, because wire delay does not shrink at FF as buffer delay does. This report reads a layout
# and lists the loads that the rule looks at, so that the margin of a layout to the threshold can be read: the
# nets driven by a buffer whose loads are all buffers or clock gates, each load's rising clock arrival at FF less
# its driver's, largest first. It loads DATABASE with the SPEF files in SPEF_DIR (redshank_utc_slow.spef and
# redshank_utc_fast.spef) and prints the COUNT largest (default 20). It judges nothing and exits with status 1 only
# when it cannot read its inputs or finds no tree load.
source flow/common.tcl
foreach name {DATABASE SPEF_DIR} {
    if {![info exists ::env($name)]} {
        fail "clock_wire_report: $name is not set"
    }
}
read_db $::env(DATABASE)
foreach corner {slow fast} {
    set spef $::env(SPEF_DIR)/redshank_utc_$corner.spef
    if {![file exists $spef]} {
        fail "clock_wire_report: no $spef"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
setup_timing
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set block [ord::get_db_block]

proc fast_clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ fast \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}
proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

sta::worst_slack_cmd max
set rows {}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set tree_loads 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set tree_loads 0
            }
        }
    }
    if {$driver eq "" || [llength $loads] < 1 || !$tree_loads || \
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set driver_arrival [fast_clock_arrival [iterm_pin $driver]]
    if {$driver_arrival eq ""} continue
    incr nets
    foreach load $loads {
        set arrival [fast_clock_arrival [iterm_pin $load]]
        if {$arrival eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        set distance [ord::dbu_to_microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
        lappend rows [list [expr {$arrival - $driver_arrival}] [[$driver getInst] getName] \
            [[$load getInst] getName] [llength $loads] $distance]
    }
}
if {[llength $rows] == 0} {
    fail "clock_wire_report: no clock tree load found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 0] > 20.0} {
        incr over
    }
}
puts [format "clock_wire_report: %d tree loads on %d buffer-driven tree nets, %d with more than 20 ps of wire at FF" \
    [llength $rows] $nets $over]
puts [format "%9s  %6s  %5s  %-40s  %s" "wire (ps)" "um" "loads" "driver" "load"]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row delay driver load loads distance
    puts [format "%9.1f  %6.1f  %5d  %-40s  %s" $delay $distance $loads $driver $load]
}
exit 0
