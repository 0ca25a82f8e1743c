# Scan flop swap

source flow/common.tcl
read_db $build/taps.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Every plain flop (DFFHQNx*) becomes the scan flop of the same drive and Vt (SDFHx*). The kit can't swap masters
# with different pins in place, so each flop is rebuilt under its own name with its nets. The burst enable flop is
# a DFFASRHQN and stays out of scan.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    fail "scan_en has no net"
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        fail "no scan master for $master_name"
    }

    # Note the pin nets
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }

    # Rebuild it as a scan flop
    # The scan input stays open until the chains are stitched.
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN VDD VSS} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# Check no plain flop is left
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] was not swapped"
    }
}
global_connect
write_db $build/scan.odb
