# Final database, DEF and GDS

source flow/common.tcl
source flow/stage_report.tcl
source flow/extraction.tcl
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "eco"}]
set output_name [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "final"}]
read_db $build/$source_stage.odb
global_connect

# Check that no cell has a net's name. A Verilog module has one name space for both, and such a name stopped the
# netlist's reader in a trial (port_clock_delay12318). The tree stage and the repair round give the cells and nets
# that they add different stems, so a clash here comes from a stage that must be fixed.
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes]} {
    fail "[llength $clashes] cells have the name of a net: [join [lrange $clashes 0 9] {, }]"
}
puts "final: no cell has the name of a net"

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build/$output_name.odb
write_def $build/$output_name.def

# Report timing with extracted parasitics, the same file at both corners
file mkdir $build/reports
extract_with_vias $build/reports/$output_name.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/$output_name.spef
}

# Read the constraints after the parasitics, so that the port budgets count from the mean arrival of the
# extracted clock trees
set ::clock_tree_built 1
setup_timing
report_stage $output_name
source scripts/clock_report.tcl
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1
report_design_area

# Write the KLayout technology for this DEF. Its LEF paths count from the DEF's folder, or the GDS loses its vias.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef {*}[lsort [glob build/macros/*.lef]]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $build/klayout.lyt --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr

# Stream the GDS with the flow's merge script and the platform's layer map. The SRAM models ship no layout, so
# their cells stay empty and are allowed to.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set cells_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
if {[catch {exec klayout -zz -rd design_name=redshank_utc -rd in_def=$build/$output_name.def \
        -rd in_files=[join $cells_gds " "] -rd seal_file= -rd out_file=$build/$output_name.gds \
        -rd tech_file=$build/klayout.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
        >@ stdout 2>@ stderr} error]} {
    fail "the GDS merge failed: $error"
}
if {![file exists $build/$output_name.gds]} {
    fail "no GDS was written"
}
puts "final: wrote $build/$output_name.odb, $build/$output_name.def and $build/$output_name.gds"

# Draw a small picture of the layout
if {[catch {exec klayout -zz -rd gds=$build/$output_name.gds -rd lyp=$platform/KLayout/asap7.lyp \
        -rd out=$build/$output_name.png -r flow/layout_picture.py >@ stdout 2>@ stderr} error]} {
    fail "the layout picture failed: $error"
}
