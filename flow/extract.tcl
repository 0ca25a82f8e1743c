# Extraction of a routed database for a pass of the repair round: ECO_SOURCE names the database, and the SPEF file
# takes its name

source flow/common.tcl
source flow/extraction.tcl
set source_stage $::env(ECO_SOURCE)
read_db $build/$source_stage.odb
file mkdir $build/reports
extract_with_vias $build/reports/$source_stage.spef
